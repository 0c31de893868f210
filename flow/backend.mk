# Engine from detailed placement to the routed database, GDS and views. Meant
# to be included by the Makefile after its level rules; each stage follows the
# same hash and checkpoint rules as the stages before it.

script_9_cts := cts
script_10_grt := global_route
script_11_route := detail_route

$(eval $(call stage_rules,pucch_engine,9_cts,8_dpl.odb))
$(eval $(call stage_rules,pucch_engine,10_grt,9_cts.odb))
$(eval $(call stage_rules,pucch_engine,11_route,10_grt.odb))

# fill, extraction, netlist, DEF and GDS
build/pucch_engine/hash/final: FORCE
	$(call stage_hash,pucch_engine,final,flow/final.tcl $(call common_inputs,pucch_engine))

build/pucch_engine/final.odb: build/pucch_engine/11_route.odb build/pucch_engine/hash/final
	@rm -f $@ build/pucch_engine/final.gds
	$(call run_stage,pucch_engine,final,env $(call stage_env,pucch_engine) $(OPENROAD) flow/final.tcl)

build/pucch_engine/final.gds build/pucch_engine/final.spef: build/pucch_engine/final.odb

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

build/pucch_engine/final_views/pucch_engine_%.lib: build/pucch_engine/final.odb build/pucch_engine/hash/abstract
	@rm -f $@
	$(call run_stage,pucch_engine,abstract_final_$*,env $(call stage_env,pucch_engine) VIEW=$* VIEW_STAGE=final \
	    $(OPENROAD) flow/abstract.tcl)

engine_final_views := build/pucch_engine/final_views/pucch_engine.lef \
    $(foreach corner,slow typical fast,build/pucch_engine/final_views/pucch_engine_$(corner).lib) \
    build/pucch_engine/insertion.txt

.PHONY: engine-route
engine-route: build/pucch_engine/final.gds build/pucch_engine/clock_report_cts.txt build/pucch_engine/clock_report.txt \
    $(engine_final_views)
