# Saturation ECO of the engine. The frozen RTL in rtl/ is left as it is, and
# the ECO's RTL is a patched copy in build/eco/rtl/, which
# designs/pucch_engine_eco.json and designs/pucch_top_eco.json name. Included
# by the Makefile after the level rules, whose macros it uses.

.PHONY: eco-rtl eco-synth

eco_patches := eco/saturation.patch
eco_sources := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv))

# patched copy of the RTL
build/eco/hash/rtl: FORCE
	$(call stage_hash,eco,rtl,$(eco_sources) $(eco_patches))

build/eco/rtl.patched: build/eco/hash/rtl
	@echo "eco: rtl"
	@rm -rf build/eco/rtl $@
	@cp --parents $(eco_sources) build/eco/
	@for file in $(eco_patches); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -d build/eco < $$file || exit 1; \
	done
	@touch $@

eco-rtl: build/eco/rtl.patched

# synthesis of the patched engine
# flow/synth.tcl takes both the top module and its output folder from LEVEL,
# so the patched engine is synthesised as pucch_engine from build/eco, which
# holds the copy of the RTL and of the synthesis scripts, and its results are
# then moved to build/pucch_engine_eco/.
eco_synth_scripts := flow/synth.tcl flow/kit.tcl flow/abc.script
eco_synth_out := build/eco/build/pucch_engine

build/pucch_engine_eco/hash/synth: FORCE build/eco/rtl.patched
	$(call stage_hash,pucch_engine_eco,synth,$(eco_synth_scripts) designs/pucch_engine_eco.json \
	    $(call rtl_files,pucch_engine_eco),$(pucch_engine_KEEP) / $(pucch_engine_BLACKBOXES) / $(PERIOD_PS))

build/pucch_engine_eco/synth.v: build/pucch_engine_eco/hash/synth $(pucch_engine_SYNTH_LIBS)
	@rm -f $@
	@rm -rf build/eco/flow $(eco_synth_out)
	@mkdir -p build/eco/flow $(eco_synth_out)
	@cp $(eco_synth_scripts) build/eco/flow/
	$(call run_stage,pucch_engine_eco,synth,env -C build/eco LEVEL=pucch_engine CLOCK_PERIOD_PS=$(PERIOD_PS) \
	    RTL_FILES="$(patsubst build/eco/%,%,$(call rtl_files,pucch_engine_eco))" \
	    SYNTH_KEEP_MODULES="$(pucch_engine_KEEP)" SYNTH_BLACKBOXES="$(pucch_engine_BLACKBOXES)" \
	    SYNTH_EXTRA_LIBS="$(pucch_engine_SYNTH_LIBS)" $(YOSYS) -c flow/synth.tcl)
	@mv $(eco_synth_out)/synth_stat.txt $(eco_synth_out)/abc.constr build/pucch_engine_eco/
	@mv $(eco_synth_out)/synth.v $@
	@python3 scripts/vt_mix.py $@ | tee build/pucch_engine_eco/vt_mix.txt

eco-synth: build/pucch_engine_eco/synth.v

# saturation select on the engine's final database
eco_saturation_inputs := eco/saturation.tcl
eco_engine_env = $(call stage_env,pucch_engine) ECO_INPUT=final ECO_OUTPUT=eco_routed ECO_ROUND=3 ECO_REROUTE=signal \
    ECO_PATCH=eco/saturation.tcl

build/pucch_engine/hash/eco_routed: FORCE
	$(call stage_hash,pucch_engine,eco_routed,flow/eco.tcl flow/write_routed.tcl flow/clock_balance.tcl \
	    $(call common_inputs,pucch_engine) $(wildcard flow/pucch_engine/eco.tcl) $(eco_saturation_inputs))

build/pucch_engine/eco_routed.odb: build/pucch_engine/final.odb build/pucch_engine/final.v \
    build/pucch_engine/hash/eco_routed
	@rm -f $@ build/pucch_engine/eco_routed.gds
	$(call run_stage,pucch_engine,eco_saturation,env $(eco_engine_env) $(OPENROAD) flow/eco.tcl)

build/pucch_engine/eco_routed.gds build/pucch_engine/eco_routed.spef build/pucch_engine/eco_routed.v \
    build/pucch_engine/eco_routed.def: build/pucch_engine/eco_routed.odb

# the last setup misses of the ECO round, by threshold-voltage swaps, as for
# the final database, and the nets of the round's router markers routed again,
# through the same script as the engine's final stage
build/pucch_engine/hash/eco: FORCE
	$(call stage_hash,pucch_engine,eco,flow/eco_vt.tcl flow/vt.tcl flow/write_routed.tcl $(call common_inputs,pucch_engine) \
	    $(pucch_engine_VT_SCRIPT),ECO_VT_MARKERS=1)

build/pucch_engine/eco.odb: build/pucch_engine/eco_routed.odb build/pucch_engine/hash/eco
	@rm -f $@ build/pucch_engine/eco.gds
	$(call run_stage,pucch_engine,eco_vt_saturation,env $(call stage_env,pucch_engine) ECO_INPUT=eco_routed \
	    ECO_OUTPUT=eco ECO_VT_MARKERS=1 $(OPENROAD) $(or $(pucch_engine_VT_SCRIPT),flow/eco_vt.tcl))

build/pucch_engine/eco.gds build/pucch_engine/eco.spef build/pucch_engine/eco.v build/pucch_engine/eco.def: \
    build/pucch_engine/eco.odb

# views of the ECO database for the top, one session a corner, in a folder
# of their own (eco_views) and timed on the ECO database's extraction
build/pucch_engine/eco_views/pucch_engine.lef: build/pucch_engine/eco.odb build/pucch_engine/hash/abstract
	@rm -f $@
	$(call run_stage,pucch_engine,abstract_eco_lef,env $(call stage_env,pucch_engine) VIEW=lef VIEW_STAGE=eco \
	    $(OPENROAD) flow/abstract.tcl)

build/pucch_engine/eco_views/pucch_engine_%.lib: build/pucch_engine/eco.odb build/pucch_engine/eco.spef \
    build/pucch_engine/hash/abstract
	@rm -f $@
	$(call run_stage,pucch_engine,abstract_eco_$*,env $(call stage_env,pucch_engine) VIEW=$* VIEW_STAGE=eco \
	    $(OPENROAD) flow/abstract.tcl)

engine_eco_views := build/pucch_engine/eco_views/pucch_engine.lef \
    $(foreach corner,slow typical fast,build/pucch_engine/eco_views/pucch_engine_$(corner).lib)

.PHONY: eco-engine eco-engine-views eco-top
eco-engine: build/pucch_engine/eco.gds
eco-engine-views: $(engine_eco_views)

# the top's final database with the ECO engine's views and layout
eco_top_views := build/pucch_engine/eco_views/pucch_engine.lef build/pucch_engine/eco_views/pucch_engine_CORNER.lib
eco_top_env = LEVEL=pucch_top SDC_FILE=constraints/pucch_top_func.sdc EXTRA_VIEWS="$(eco_top_views)" \
    $(pucch_top_ENV) BLOCK_GDS=build/pucch_engine/eco.gds

build/pucch_top/hash/eco: FORCE $(engine_eco_views)
	$(call stage_hash,pucch_top,eco,eco/top_eco.tcl flow/write_routed.tcl $(call common_inputs,pucch_top) \
	    $(engine_eco_views) build/pucch_engine/eco.gds)

build/pucch_top/eco.odb: build/pucch_top/final.odb build/pucch_top/hash/eco
	@rm -f $@ build/pucch_top/eco.gds
	$(call run_stage,pucch_top,eco_saturation,env $(eco_top_env) $(OPENROAD) eco/top_eco.tcl)

build/pucch_top/eco.gds build/pucch_top/eco.spef build/pucch_top/eco.v build/pucch_top/eco.def: \
    build/pucch_top/eco.odb

eco-top: build/pucch_top/eco.gds

# ECO bench at both levels on the patched RTL, in CI
eco_ci_checks := lock,design,bench

.PHONY: ci-eco
ci-eco: build/eco/rtl.patched
	$(call ci_step,eco_engine,signoff run signoff/pucch_engine_eco.toml --only $(eco_ci_checks) \
	    -j $(SIGNOFF_JOBS) --out build/ci/eco_engine)
	$(call ci_step,eco_top,signoff run signoff/pucch_top_eco.toml --only $(eco_ci_checks) \
	    -j $(SIGNOFF_JOBS) --out build/ci/eco_top)
