# Engine from detailed placement to the routed database, GDS and views. Meant
# to be included by the Makefile after its level rules; each stage follows the
# same hash and checkpoint rules as the stages before it.

script_9_cts := cts
script_10_grt := global_route
script_11_route := detail_route
sources_9_cts := flow/clock_balance.tcl

$(eval $(call stage_rules,pucch_engine,9_cts,8_dpl.odb))
$(eval $(call stage_rules,pucch_engine,10_grt,9_cts.odb))
$(eval $(call stage_rules,pucch_engine,11_route,10_grt.odb))

# fill, extraction, netlist, DEF and GDS of the routed database, then two
# rounds of repair on extracted parasitics, each written out in the same way:
# repaired.* from the routed database and rerouted.* from the repaired one;
# then final.* from the rerouted one by threshold-voltage swaps alone
# (flow/eco_vt.tcl), which move no cell and change no wire
# $(call finish_rules,LEVEL,ENVIRONMENT,INPUTS)
define finish_rules
build/$1/hash/routed: FORCE $3
	$$(call stage_hash,$1,routed,flow/routed.tcl flow/write_routed.tcl $$(call common_inputs,$1) $3)

build/$1/routed.odb: build/$1/11_route.odb build/$1/hash/routed
	@rm -f $$@ build/$1/routed.gds
	$$(call run_stage,$1,routed,env $2 $(OPENROAD) flow/routed.tcl)

build/$1/routed.gds build/$1/routed.spef build/$1/routed.v build/$1/routed.def: build/$1/routed.odb

build/$1/hash/repaired: FORCE $3
	$$(call stage_hash,$1,repaired,flow/eco.tcl flow/write_routed.tcl flow/clock_balance.tcl \
	    $$(call common_inputs,$1) $$(wildcard flow/$1/eco.tcl) $3)

build/$1/repaired.odb: build/$1/routed.odb build/$1/hash/repaired
	@rm -f $$@ build/$1/repaired.gds
	$$(call run_stage,$1,eco,env $2 ECO_INPUT=routed ECO_OUTPUT=repaired ECO_ROUND=1 $(OPENROAD) flow/eco.tcl)

build/$1/repaired.gds build/$1/repaired.spef build/$1/repaired.v build/$1/repaired.def: build/$1/repaired.odb

build/$1/hash/rerouted: FORCE $3
	$$(call stage_hash,$1,rerouted,flow/eco.tcl flow/write_routed.tcl flow/clock_balance.tcl \
	    $$(call common_inputs,$1) $$(wildcard flow/$1/eco.tcl) $3)

build/$1/rerouted.odb: build/$1/repaired.odb build/$1/hash/rerouted
	@rm -f $$@ build/$1/rerouted.gds
	$$(call run_stage,$1,eco_final,env $2 ECO_INPUT=repaired ECO_OUTPUT=rerouted ECO_ROUND=2 ECO_REROUTE=signal \
	    $(OPENROAD) flow/eco.tcl)

build/$1/rerouted.gds build/$1/rerouted.spef build/$1/rerouted.v build/$1/rerouted.def: build/$1/rerouted.odb

# A level that sets LEVEL_VT_MARKERS has the nets of the second round's
# router markers routed again in this stage (ECO_VT_MARKERS). The nets
# routed again can change a level's views, which the level above reads.
# A level that sets LEVEL_VT_SCRIPT runs the stage through that script
# (flow/eco_vt_access.tcl: a retry for pins without an access point).
build/$1/hash/final: FORCE $3
	$$(call stage_hash,$1,final,flow/eco_vt.tcl flow/vt.tcl flow/write_routed.tcl $$(call common_inputs,$1) $3 \
	    $($1_VT_SCRIPT),$(if $($1_VT_MARKERS),ECO_VT_MARKERS=1))

build/$1/final.odb: build/$1/rerouted.odb build/$1/hash/final
	@rm -f $$@ build/$1/final.gds
	$$(call run_stage,$1,eco_vt,env $2 ECO_INPUT=rerouted ECO_OUTPUT=final ECO_VT_MARKERS=$(if $($1_VT_MARKERS),1,0) \
	    $(OPENROAD) $(or $($1_VT_SCRIPT),flow/eco_vt.tcl))

build/$1/final.gds build/$1/final.spef build/$1/final.v build/$1/final.def: build/$1/final.odb
endef

pucch_engine_VT_MARKERS := 1
# DRT-1231 on an untouched net stopped the stage's route once (at four threads)
pucch_engine_VT_SCRIPT := flow/eco_vt_access.tcl
$(eval $(call finish_rules,pucch_engine,$(call stage_env,pucch_engine)))

# insertion delay, skew and clock-pin slew, one session a corner and mode
build/pucch_engine/clock_report_cts.txt: build/pucch_engine/9_cts.odb scripts/clock_report.py
	python3 scripts/clock_report.py $< --output $@

build/pucch_engine/clock_report.txt build/pucch_engine/insertion.txt &: build/pucch_engine/final.odb \
    build/pucch_engine/final.spef scripts/clock_report.py
	python3 scripts/clock_report.py $< --spef build/pucch_engine/final.spef --output build/pucch_engine/clock_report.txt \
	    --insertion build/pucch_engine/insertion.txt

# views of the routed engine for the top's back end, one session a corner
build/pucch_engine/final_views/pucch_engine.lef: build/pucch_engine/final.odb build/pucch_engine/hash/abstract
	@rm -f $@
	$(call run_stage,pucch_engine,abstract_final_lef,env $(call stage_env,pucch_engine) VIEW=lef VIEW_STAGE=final \
	    $(OPENROAD) flow/abstract.tcl)

build/pucch_engine/final_views/pucch_engine_%.lib: build/pucch_engine/final.odb build/pucch_engine/final.spef \
    build/pucch_engine/hash/abstract
	@rm -f $@
	$(call run_stage,pucch_engine,abstract_final_$*,env $(call stage_env,pucch_engine) VIEW=$* VIEW_STAGE=final \
	    $(OPENROAD) flow/abstract.tcl)

engine_final_views := build/pucch_engine/final_views/pucch_engine.lef \
    $(foreach corner,slow typical fast,build/pucch_engine/final_views/pucch_engine_$(corner).lib) \
    build/pucch_engine/insertion.txt

.PHONY: engine-route
engine-route: build/pucch_engine/final.gds build/pucch_engine/clock_report_cts.txt build/pucch_engine/clock_report.txt \
    $(engine_final_views)

# Top from detailed placement to the routed database, GDS and parasitics,
# against the routed engine's own views. The clock stage drives each engine's
# clk pin early by the engine's insertion delay (lines 'CORNER PS'), and the
# GDS takes the engine's layout. ENGINE_INSERTION can be given on make's
# command line for a run ahead of the engine's clock report.
ENGINE_INSERTION ?= build/pucch_engine/insertion.txt
ENGINE_GDS := build/pucch_engine/final.gds

top_route_views := build/pucch_engine/final_views/pucch_engine.lef \
    build/pucch_engine/final_views/pucch_engine_CORNER.lib
top_route_view_files := $(foreach corner,slow typical fast,$(subst CORNER,$(corner),$(top_route_views)))
top_route_env = LEVEL=pucch_top SDC_FILE=constraints/pucch_top_func.sdc EXTRA_VIEWS="$(top_route_views)" \
    $(pucch_top_ENV) ENGINE_INSERTION=$(ENGINE_INSERTION) BLOCK_GDS=$(ENGINE_GDS)

script_top_9_cts := top_cts
script_top_10_grt := top_global_route
script_top_11_route := top_detail_route

# $(call top_route_rules,CHECKPOINT,PREVIOUS,INPUTS)
define top_route_rules
build/pucch_top/hash/$1: FORCE $(sort $(top_route_view_files) $3)
	$$(call stage_hash,pucch_top,$1,flow/$(script_top_$1).tcl $$(call common_inputs,pucch_top) \
	    $(sort $(top_route_view_files) $3))

build/pucch_top/$1.odb: build/pucch_top/$2 build/pucch_top/hash/$1
	@rm -f $$@
	$$(call run_stage,pucch_top,$1,env $$(top_route_env) $(OPENROAD) flow/$(script_top_$1).tcl)
endef

$(eval $(call top_route_rules,9_cts,8_dpl.odb,$(ENGINE_INSERTION)))
$(eval $(call top_route_rules,10_grt,9_cts.odb))
$(eval $(call top_route_rules,11_route,10_grt.odb,flow/detail_route.tcl))
pucch_top_VT_MARKERS := 1
# DRT-1231 on an untouched net stopped the stage's route once
pucch_top_VT_SCRIPT := flow/eco_vt_access.tcl
$(eval $(call finish_rules,pucch_top,$(top_route_env),$(sort $(top_route_view_files) $(ENGINE_GDS))))

# insertion delay, skew, clock-pin slew and the engines' lead, one session a
# corner and mode, and the skew allowed between the clk and s_axi_aclk pins
top_clock_report = python3 scripts/clock_report.py $1 --level pucch_top --clock-ports "clk s_axi_aclk" --cross "clk axi_clk" \
    --views "$(filter %.lib,$(top_route_views))" --lead-target $(ENGINE_INSERTION) --output $2

build/pucch_top/clock_report_cts.txt: build/pucch_top/9_cts.odb $(ENGINE_INSERTION) scripts/clock_report.py
	$(call top_clock_report,$<,$@)

build/pucch_top/clock_report_grt.txt: build/pucch_top/10_grt.odb $(ENGINE_INSERTION) scripts/clock_report.py
	$(call top_clock_report,$< --global-route,$@)

build/pucch_top/clock_report.txt: build/pucch_top/final.odb build/pucch_top/final.spef $(ENGINE_INSERTION) \
    scripts/clock_report.py
	$(call top_clock_report,$< --spef build/pucch_top/final.spef,$@)

.PHONY: top-route
top-route: build/pucch_top/final.gds build/pucch_top/clock_report_cts.txt build/pucch_top/clock_report_grt.txt \
    build/pucch_top/clock_report.txt
