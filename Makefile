# Each level runs the same stages into build/LEVEL/, one checkpoint a stage.
# A level plugs in through the variables LEVEL_KEEP, LEVEL_BLACKBOXES,
# LEVEL_SYNTH_LIBS and LEVEL_VIEWS below and through its hook scripts in
# flow/LEVEL/ (see flow/README.rst).
#
# A stage reruns when the content of its inputs changes, not their dates.
# Each stage keeps a hash of its inputs in build/LEVEL/hash/, rewritten only
# when it differs, and its result depends on that file and on the stage before.

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

# threads of each OpenROAD session and jobs of each signoff run
export THREADS ?= 6
SIGNOFF_JOBS ?= 4

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
PERIOD_PS := 813.8
TOOLS := $(shell $(YOSYS) -V; openroad -version)

.DELETE_ON_ERROR:
.PHONY: all engine top synth-top ci-engine early-engine early-top check-floorplan check-top-floorplan \
    pictures ci ci-model ci-signoff-engine ci-signoff-top ci-vt-mix flat-timing power-sources signoff signoff-engine signoff-top \
    scan-shift-final pass-bus-final signoff-engine-eco signoff-top-eco scan-shift-eco \
    flat-timing-eco reset-check-eco pass-bus-eco ir-split-eco FORCE

all: engine top

# engine
pucch_engine_KEEP := pucch_grid_buf pucch_correlator pucch_lane_sched pucch_metric_lane pucch_decision
pucch_engine_BLACKBOXES :=
pucch_engine_VIEWS :=
pucch_engine_SYNTH_LIBS :=

# top, with the engine as a hardened block
pucch_top_KEEP := pucch_dispatch pucch_re_stage pucch_report_stage pucch_report_out pucch_regs \
    pucch_counters pucch_pass_station
pucch_top_BLACKBOXES := pucch_engine
pucch_top_VIEWS := build/pucch_engine/pucch_engine.lef build/pucch_engine/pucch_engine_CORNER.lib
pucch_top_SYNTH_LIBS := build/pucch_engine/pucch_engine_slow.lib
pucch_top_ENV := ENGINE_FEED_POINTS=build/pucch_top/pucch_engine.feeds \
    TOP_BUMP_SOURCES=build/pucch_top/pucch_top.bumps

# stages after synthesis: script and the level hooks it sources
script_2_floorplan := floorplan
script_3_pdn := pdn
script_4_scan := scan_swap
script_5_gpl := global_place
script_6_stitch := scan_stitch
script_7_resize := resize
script_8_dpl := detail_place
hooks_2_floorplan := floorplan pins
hooks_3_pdn := pdn
sources_7_resize := flow/vt.tcl

# The top places its pins on tracks that its grid leaves clear.
pucch_top_hooks_2_floorplan := floorplan
pucch_top_hooks_3_pdn := pdn pdn_post pins
pucch_top_hooks_5_gpl := place

rtl_files = $(or $($1_RTL),$(shell python3 flow/design_files.py $1))
view_files = $(foreach corner,slow typical fast,$(subst CORNER,$(corner),$($1_VIEWS)))
common_inputs = flow/common.tcl flow/kit.tcl constraints/derates.sdc constraints/$1_func.sdc \
    constraints/$1_shift.sdc $(wildcard constraints/$1_ports.sdc flow/$1/settings.tcl)
stage_env = LEVEL=$1 SDC_FILE=constraints/$1_func.sdc EXTRA_VIEWS="$($1_VIEWS)" $($1_ENV)
stage_hooks = $(or $($1_hooks_$2),$(hooks_$2))

# $(call stage_hash,LEVEL,NAME,FILES,TEXT)
# Each make writes its own temporary file (the shell's process number), so
# that two makes in one build folder do not remove each other's.
define stage_hash
@mkdir -p build/$1/hash
@new=build/$1/hash/$2.new.$$$$; { sha256sum $3; echo '$4 $(TOOLS)'; } > $$new; \
    if cmp -s $$new build/$1/hash/$2; then rm $$new; else mv $$new build/$1/hash/$2; fi
endef

# $(call run_stage,LEVEL,NAME,COMMAND)
define run_stage
@mkdir -p build/$1/logs
@echo "$1: $2"
@start=$$(date +%s); \
    if ! $3 > build/$1/logs/$2.log 2>&1; then tail -n 30 build/$1/logs/$2.log; exit 1; fi; \
    echo "$1 $2 $$(( $$(date +%s) - start )) s" | tee -a build/$1/times.txt
endef

# $(call stage_rules,LEVEL,CHECKPOINT,PREVIOUS)
# A stage's hash covers its script, hooks and inputs (LEVEL_sources_STAGE:
# the top's floorplan takes the engine's views), so that a stage runs again
# when their content changes, not their dates.
define stage_rules
build/$1/hash/$2: FORCE $$($1_sources_$2)
	$$(call stage_hash,$1,$2,flow/$$(script_$2).tcl $$(call common_inputs,$1) $$(sources_$2) \
	    $$($1_sources_$2) $$(foreach hook,$$(call stage_hooks,$1,$2),flow/$1/$$(hook).tcl))

build/$1/$2.odb: build/$1/$3 build/$1/hash/$2
	@rm -f $$@
	$$(call run_stage,$1,$2,env $$(call stage_env,$1) $(OPENROAD) flow/$$(script_$2).tcl)
endef

define level_rules
build/$1/hash/synth: FORCE $$($1_SYNTH_LIBS)
	$$(call stage_hash,$1,synth,flow/synth.tcl flow/kit.tcl flow/abc.script $$(wildcard designs/$1.json) \
	    $$(call rtl_files,$1) $$($1_SYNTH_LIBS),$$($1_KEEP) / $$($1_BLACKBOXES) / $(PERIOD_PS))

build/$1/synth.v: build/$1/hash/synth
	@rm -f $$@
	$$(call run_stage,$1,synth,env LEVEL=$1 CLOCK_PERIOD_PS=$(PERIOD_PS) \
	    RTL_FILES="$$(call rtl_files,$1)" SYNTH_KEEP_MODULES="$$($1_KEEP)" \
	    SYNTH_BLACKBOXES="$$($1_BLACKBOXES)" SYNTH_EXTRA_LIBS="$$($1_SYNTH_LIBS)" \
	    $(YOSYS) -c flow/synth.tcl)
	@python3 scripts/vt_mix.py build/$1/synth.v | tee build/$1/vt_mix.txt

$1_sources_2_floorplan := $$(sort $$(call view_files,$1))
$$(eval $$(call stage_rules,$1,2_floorplan,synth.v))
$$(eval $$(call stage_rules,$1,3_pdn,2_floorplan.odb))
$$(eval $$(call stage_rules,$1,4_scan,3_pdn.odb))
$$(eval $$(call stage_rules,$1,5_gpl,4_scan.odb))
$$(eval $$(call stage_rules,$1,6_stitch,5_gpl.odb))
$$(eval $$(call stage_rules,$1,7_resize,6_stitch.odb))
$$(eval $$(call stage_rules,$1,8_dpl,7_resize.odb))

build/$1/hash/report_place: FORCE
	$$(call stage_hash,$1,report_place,flow/report_place.tcl $$(call common_inputs,$1))

build/$1/place_timing.rpt: build/$1/8_dpl.odb build/$1/hash/report_place
	@rm -f $$@
	$$(call run_stage,$1,report_place,env $$(call stage_env,$1) $(OPENROAD) flow/report_place.tcl)
endef

$(eval $(call level_rules,pucch_engine))
$(eval $(call level_rules,pucch_top))

# engine views for the top, one session a corner
build/pucch_engine/hash/abstract: FORCE
	$(call stage_hash,pucch_engine,abstract,flow/abstract.tcl $(call common_inputs,pucch_engine))

build/pucch_engine/pucch_engine.lef: build/pucch_engine/8_dpl.odb build/pucch_engine/hash/abstract
	@rm -f $@
	$(call run_stage,pucch_engine,abstract_lef,env $(call stage_env,pucch_engine) VIEW=lef $(OPENROAD) flow/abstract.tcl)

build/pucch_engine/pucch_engine_%.lib: build/pucch_engine/8_dpl.odb build/pucch_engine/hash/abstract
	@rm -f $@
	$(call run_stage,pucch_engine,abstract_$*,env $(call stage_env,pucch_engine) VIEW=$* $(OPENROAD) flow/abstract.tcl)

engine: build/pucch_engine/place_timing.rpt $(call view_files,pucch_top)

synth-top: build/pucch_top/synth.v

# The top's pins go in with its grid, so its floorplan is checked on the
# database of the grid stage.
top: build/pucch_top/place_timing.rpt
	$(OPENROAD_PYTHON) scripts/check_top_floorplan.py build/pucch_top/3_pdn.odb
	$(OPENROAD_PYTHON) scripts/check_top_floorplan.py build/pucch_top/8_dpl.odb

check-top-floorplan: build/pucch_top/3_pdn.odb
	$(OPENROAD_PYTHON) scripts/check_top_floorplan.py build/pucch_top/3_pdn.odb

# CI: engine through global placement and stitching, then the placed checks.
# A constraint that matches nothing is only a warning in OpenSTA, so the log
# is searched for it.
ci-engine: build/pucch_engine/6_stitch.odb
	$(call run_stage,pucch_engine,ci_checks,env $(call stage_env,pucch_engine) $(OPENROAD) flow/ci_checks.tcl)
	@! grep -E "WARNING STA-[0-9]+.* not found" build/pucch_engine/logs/ci_checks.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py build/pucch_engine/2_floorplan.odb build/pucch_engine/6_stitch.odb

early-engine: build/pucch_engine/6_stitch.odb
	signoff run -j $(SIGNOFF_JOBS) signoff/pucch_engine.toml --early build/pucch_engine/6_stitch.odb \
	    --out build/signoff_early_pucch_engine

early-top: build/pucch_top/synth.v
	signoff run -j $(SIGNOFF_JOBS) signoff/pucch_top.toml --early build/pucch_top/synth.v \
	    --out build/signoff_early_pucch_top

check-floorplan: build/pucch_engine/8_dpl.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py build/pucch_engine/2_floorplan.odb build/pucch_engine/8_dpl.odb --legalized

# Scan shift simulation of both levels. The chains are traced in each
# netlist and held to the stitch's log and database. SCAN_NETLIST_STAGE=final
# takes the routed netlists. Both levels run even when the first one fails.
SCAN_NETLIST_STAGE ?= 8_dpl
scan_netlists := $(foreach level,pucch_engine pucch_top,build/$(level)/$(SCAN_NETLIST_STAGE).v)

# the placed netlist is written with the placement report
build/pucch_engine/8_dpl.v: build/pucch_engine/place_timing.rpt ;
build/pucch_top/8_dpl.v: build/pucch_top/place_timing.rpt ;

# $(call scan_shift,STAGE,ENGINE_LIB): both levels' netlists of a stage, the
# engine a black box in the top read from ENGINE_LIB
scan_shift = status=0; python3 scripts/scan_shift.py build/pucch_engine/$1.v || status=1; \
    python3 scripts/scan_shift.py build/pucch_top/$1.v --black-box-lib $2 || status=1; exit $$status

.PHONY: scan-shift
scan-shift: $(scan_netlists) build/pucch_engine/pucch_engine_typical.lib
	@$(call scan_shift,$(SCAN_NETLIST_STAGE),build/pucch_engine/pucch_engine_typical.lib)

# The whole CI run. Its parts are independent, so make -j runs them side by
# side. signoff exits non-zero on FAIL and ERROR only.
ci: ci-model ci-signoff-engine ci-signoff-top ci-engine early-engine early-top check-top-floorplan ci-vt-mix ci-eco

# $(call ci_step,NAME,COMMAND)
define ci_step
@mkdir -p build/ci
@echo "ci: $1"
@start=$$(date +%s); \
    if ! $2 > build/ci/$1.log 2>&1; then tail -n 30 build/ci/$1.log; echo "ci: $1 failed"; exit 1; fi; \
    echo "ci: $1 $$(( $$(date +%s) - start )) s: $$(tail -n 1 build/ci/$1.log)" | tee -a build/ci/times.txt
endef

ci_signoff_checks := lock,design,bench,coverage,mutants

ci-model:
	$(call ci_step,model,python3 -m pytest -q model/test_model.py)

ci-signoff-engine:
	$(call ci_step,signoff_engine,signoff run signoff/pucch_engine.toml --only $(ci_signoff_checks) \
	    -j $(SIGNOFF_JOBS) --out build/ci/signoff_engine)

ci-signoff-top:
	$(call ci_step,signoff_top,signoff run signoff/pucch_top.toml --only $(ci_signoff_checks) \
	    -j $(SIGNOFF_JOBS) --out build/ci/signoff_top)

ci-vt-mix: build/pucch_engine/place_timing.rpt
	python3 scripts/vt_mix.py build/pucch_engine/8_dpl.v --check

# targets that the sign-off command does not measure
.PHONY: reset-check pass-bus-check ir-split

PASS_BUS_NETLIST ?= build/pucch_top/synth.v

pass-bus-check: $(PASS_BUS_NETLIST)
	python3 scripts/pass_bus_check.py $(PASS_BUS_NETLIST)

# sign-off feed points, from the top's grid: the via stacks over each engine
# and the bump array
power-sources: build/pucch_top/3_pdn.odb scripts/power_sources.py
	python3 scripts/power_sources.py build/pucch_top/pucch_engine.feeds signoff/pucch_engine_power.toml
	python3 scripts/power_sources.py build/pucch_top/pucch_top.bumps signoff/pucch_top_power.toml

# flat timing of the top with each engine from its own netlist and SPEF
FLAT_TOP_NETLIST ?= build/pucch_top/final.v
FLAT_ENGINE_NETLIST ?= build/pucch_engine/final.v
FLAT_TOP_SPEF ?= build/pucch_top/final.spef
FLAT_ENGINE_SPEF ?= build/pucch_engine/final.spef
FLAT_JOBS ?= 1
flat_spef = $(if $(FLAT_NO_PARASITICS),--no-parasitics,--top-spef $(FLAT_TOP_SPEF) --engine-spef $(FLAT_ENGINE_SPEF))
flat_clocks = $(if $(FLAT_CLOCKS),--clocks $(FLAT_CLOCKS))

FLAT_OUT ?= build/flat_timing
# $(call flat_timing,TOP_NETLIST,ENGINE_NETLIST,PARASITICS,OUT)
flat_timing = python3 scripts/flat_timing.py --top-netlist $1 --engine-netlist $2 $3 $(flat_clocks) \
    --jobs $(FLAT_JOBS) --threads $(THREADS) --out $4

# Full sign-off of the delivered design: both levels to GDS, the saturation
# ECO at both levels, the command on each of the four configurations, and the
# project's own checks on the routed netlists before and after the ECO and on
# the patched RTL. The steps run side by side in SIGNOFF_LANES make jobs, each
# step records its exit status in build/signoff_status/ and lets the others
# go on, and the target fails if any step failed or did not run. The four
# sign-off runs follow each other (engine, ECO engine, top, ECO top): a
# top's levels check reads the engine's run, and a top's run takes about
# 30 GB for its mutants. Make starts waiting jobs first come, first served:
# with two lanes, the ECO engine's stage and the engine's run held both while
# the top's clock stage, at the head of the longest chain, waited. With three,
# only the ECO engine's four views (about a minute each) can hold all of them.
# No step calls make again, so each stage is judged once.
SIGNOFF_LANES ?= 3
signoff_steps := signoff-engine signoff-top scan-shift-final flat-timing reset-check pass-bus-final ir-split \
    signoff-engine-eco signoff-top-eco scan-shift-eco flat-timing-eco reset-check-eco pass-bus-eco ir-split-eco

signoff:
	@rm -rf build/signoff_status
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_LANES) SIGNOFF_STATUS=1 $(signoff_steps); \
	    status=0; for step in $(signoff_steps); do \
	        if [ ! -f build/signoff_status/$$step ]; then echo "signoff: $$step did not run"; status=1; \
	        elif [ "$$(cat build/signoff_status/$$step)" != 0 ]; then echo "signoff: $$step failed"; status=1; \
	        else echo "signoff: $$step passed"; fi; \
	    done; exit $$status

# $(call step,NAME,COMMAND): a step of the sign-off. Under SIGNOFF_STATUS its
# exit status goes to build/signoff_status/NAME and the recipe succeeds.
define step
@mkdir -p build/signoff_status
@echo "step: $1"
@rc=0; ( $2 ) || rc=$$?; \
    if [ -n "$(SIGNOFF_STATUS)" ]; then echo $$rc > build/signoff_status/$1; rc=0; fi; exit $$rc
endef

# order between the steps of one sign-off, and only there
after = $(if $(SIGNOFF_STATUS),$1)

signoff-engine: engine-route
	$(call step,$@,signoff run -j $(SIGNOFF_JOBS) signoff/pucch_engine.toml --out build/signoff/pucch_engine)

signoff-top: top-route $(call after,signoff-engine signoff-engine-eco)
	$(call step,$@,signoff run -j $(SIGNOFF_JOBS) signoff/pucch_top.toml -D engine_view=final_views/pucch_engine \
	    --out build/signoff/pucch_top)

scan-shift-final: build/pucch_engine/final.v build/pucch_top/final.v build/pucch_engine/pucch_engine_typical.lib
	$(call step,$@,$(call scan_shift,final,build/pucch_engine/pucch_engine_typical.lib))

flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST) $(if $(FLAT_NO_PARASITICS),,$(FLAT_TOP_SPEF) $(FLAT_ENGINE_SPEF))
	$(call step,$@,$(call flat_timing,$(FLAT_TOP_NETLIST),$(FLAT_ENGINE_NETLIST),$(flat_spef),$(FLAT_OUT)))

# reads the frozen RTL
reset-check:
	$(call step,$@,python3 scripts/reset_check.py)

pass-bus-final: build/pucch_top/final.v
	$(call step,$@,python3 scripts/pass_bus_check.py build/pucch_top/final.v --out build/pass_bus_final)

# reads report.json of each level's sign-off run in build/signoff/LEVEL
ir-split: $(call after,signoff-engine signoff-top)
	$(call step,$@,python3 scripts/ir_split.py)

# The same on the saturation ECO, whose engine stands in all eight places of
# the ECO top.
signoff-engine-eco: eco-synth eco-engine $(call after,signoff-engine)
	$(call step,$@,signoff run -j $(SIGNOFF_JOBS) signoff/pucch_engine_eco.toml --out build/signoff/pucch_engine_eco)

signoff-top-eco: eco-rtl eco-top $(call after,signoff-engine-eco signoff-top)
	$(call step,$@,signoff run -j $(SIGNOFF_JOBS) signoff/pucch_top_eco.toml --out build/signoff/pucch_top_eco)

scan-shift-eco: build/pucch_engine/eco.v build/pucch_top/eco.v build/pucch_engine/eco_views/pucch_engine_typical.lib
	$(call step,$@,$(call scan_shift,eco,build/pucch_engine/eco_views/pucch_engine_typical.lib))

flat-timing-eco: build/pucch_top/eco.v build/pucch_engine/eco.v build/pucch_top/eco.spef build/pucch_engine/eco.spef
	$(call step,$@,$(call flat_timing,build/pucch_top/eco.v,build/pucch_engine/eco.v,--top-spef build/pucch_top/eco.spef \
	    --engine-spef build/pucch_engine/eco.spef,build/flat_timing_eco))

# the patched RTL's files stand in for their namesakes
eco_patched_files = $(patsubst b/%,%,$(shell sed -n 's/^+++ //p' $(eco_patches)))

reset-check-eco: build/eco/rtl.patched
	$(call step,$@,python3 scripts/reset_check.py --out build/reset_check_eco \
	    $(foreach file,$(eco_patched_files),--replace build/eco/$(file)))

pass-bus-eco: build/pucch_top/eco.v
	$(call step,$@,python3 scripts/pass_bus_check.py build/pucch_top/eco.v --out build/pass_bus_eco)

ir-split-eco: $(call after,signoff-engine-eco signoff-top-eco)
	$(call step,$@,python3 scripts/ir_split.py --engine build/signoff/pucch_engine_eco --top build/signoff/pucch_top_eco)

# layout pictures, from the DEF of detailed placement
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
kit_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)

runs/pictures/%_placed.png: build/%/8_dpl.odb scripts/layout_picture.py
	@mkdir -p runs/pictures
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def build/$*/8_dpl.def --width 800 --output $@ \
	    $(kit_lefs) $(filter %.lef,$($*_VIEWS))

runs/pictures/%_routed.png: build/%/final.odb scripts/layout_picture.py
	@mkdir -p runs/pictures
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def build/$*/final.def --width 800 --output $@ \
	    $(kit_lefs) $(filter %.lef,$($*_VIEWS))

pictures: runs/pictures/pucch_engine_placed.png runs/pictures/pucch_top_placed.png

FORCE:

# back end of the engine, from detailed placement to GDS
include flow/backend.mk

include eco/eco.mk
