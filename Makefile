# ============================================================================
# Makefile : bobr_ce implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS     ?= 4

# ---------------------------------------------------------------- revision
# The final revision takes its RTL and defines from its own design file and
# builds in its own folder. Every setting is the base's, and its pins are
# copied from the base's final database.
REVISION    ?= base
ifeq ($(REVISION),final)
DESIGN_JSON := designs/bobr_ce_final.json
SIGNOFF_NAME := bobr_ce_final
B           ?= build/final
else ifeq ($(REVISION),base)
DESIGN_JSON := design.json
SIGNOFF_NAME := bobr_ce
else
$(error REVISION is base or final, not '$(REVISION)')
endif
RTL_FILES   ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
RTL_DEFINES := $(shell python3 -c "import json; print(' '.join(f'{k}={v}' for k, v in (json.load(open('$(DESIGN_JSON)')).get('defines') or {}).items()))")
export RTL_DEFINES

B           ?= build/flow
include flow/settings.mk
NETLIST     := $(B)/synth/$(TOP).v
export THREADS RTL_FILES

OPENROAD    := openroad -exit -no_init -no_splash -threads $(THREADS)
OPENROAD_PY := openroad -python -exit -no_splash -threads $(THREADS)
STAMP       := python3 flow/stamp.py
LOAD        := flow/load.tcl constraints/func.sdc constraints/shift.sdc
LOAD_PY     := $(LOAD) flow/odbflow.py flow/arrangement.py
LIBS        := $(LIB_SLOW) $(SRAM_LIB_SLOW) $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)

.PHONY: all test model-test four-state four-state-selftest flow synth floorplan macros pins scan pdn gpl place chains grt early \
        cts route eco touchup final signoff scan-sim-final power-sources \
        scan-sim scan-sim-selftest \
        signoff-ci signoff-ci-final faults faults-selftest check-floorplan check-floorplan-selftest clean-flow FORCE \
        views views-selftest pins-copy-selftest detour-selftest orientation orientation-selftest sts-equiv sts-equiv-selftest traj-equiv traj-equiv-selftest pin-table \
        counter-equiv counter-equiv-selftest seq-equiv seq-equiv-selftest
all: grt

synth:     $(NETLIST)
floorplan: $(B)/1_floorplan.odb
macros:    $(B)/2_macros.odb
pins:      $(B)/3_pins.odb
scan:      $(B)/4_scan.odb
pdn:       $(B)/5_pdn.odb
gpl:       $(B)/6_gpl.odb
place:     $(B)/7_place.odb
chains:    $(B)/7_scan.odb
grt:       $(B)/8_grt.odb $(B)/reports/8_grt.png
cts:       $(B)/9_shift.odb
route:     $(B)/11_route.odb
eco:       $(B)/13_reroute.odb
touchup:   $(B)/18_fit.odb

# CI: the model's own tests, the lock, design, bench, mutant and coverage
# checks, the flow through global placement with its floorplan and scan
# check, and the early sign-off run on that database
test: model-test sts-equiv sts-equiv-selftest traj-equiv traj-equiv-selftest counter-equiv counter-equiv-selftest \
      seq-equiv seq-equiv-selftest signoff-ci signoff-ci-final faults faults-selftest flow check-floorplan-selftest \
      four-state four-state-selftest
	$(MAKE) early PLACED=$(B)/6_gpl.odb

model-test:
	cd model && python3 -m pytest -q test_model.py

flow: $(B)/6_gpl.odb
	$(MAKE) check-floorplan PLACED=$(B)/6_gpl.odb

signoff-ci:
	signoff run signoff/$(SIGNOFF_NAME).toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out build/signoff/ci

# The final revision's RTL and bench, whose noise runs the base's bench has not
signoff-ci-final:
	signoff run signoff/bobr_ce_final.toml --only design,bench,mutants,coverage -j $(THREADS) \
	    --out build/signoff/ci-final

# Named one-line RTL faults (tests/cases/faults.txt), built with the final
# revision's design file: every run of the unchanged RTL must pass and one
# run of each fault must fail. The self-test gives a change that leaves the
# RTL's meaning as it is, which the check must report as a survivor.
FAULT_MODELS := tb/sim_cells.sv $(SRAM_DIR)/verilog/$(SRAM_MASTER).v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

faults:
	python3 tb/fault_check.py tests/cases/faults.txt designs/bobr_ce_final.json build/faults/list $(FAULT_MODELS)

faults-selftest:
	@mkdir -p build/faults
	@if python3 tb/fault_check.py tests/cases/faults_harmless.txt designs/bobr_ce_final.json \
	        build/faults/selftest $(FAULT_MODELS) > build/faults/selftest.log 2>&1; then \
	    echo "FAIL: the fault check passed tests/cases/faults_harmless.txt"; exit 1; \
	elif ! grep -q "^survives" build/faults/selftest.log; then \
	    cat build/faults/selftest.log; echo "FAIL: the fault check stopped without judging the harmless change"; exit 1; \
	else \
	    grep "^survives" build/faults/selftest.log; echo "PASS: tests/cases/faults_harmless.txt was refused"; \
	fi

$(B) $(B)/logs $(B)/reports:
	mkdir -p $@

# ---------------------------------------------------------------- synthesis
$(B)/synth.stamp: FORCE | $(B)
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl $(SYNTH_LIB) $(SRAM_LIB_SLOW) \
	    -- "$(DONT_USE)" "$(ABC_SCRIPT)" "$(ABC_PERIOD_PS)" "$(TOP)"

$(B)/defines.stamp: FORCE | $(B)
	@$(STAMP) $@ -- "$(RTL_DEFINES)"
$(NETLIST): $(B)/defines.stamp

$(NETLIST): $(B)/synth.stamp | $(B)/logs
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	mkdir -p $(B)/synth
	OUT_DIR=$(B)/synth yosys -c flow/synth.tcl > $(B)/logs/synth.log
	@grep -A1 "Chip area" $(B)/synth/synth_stat.txt

# ---------------------------------------------------------------- stages
# stage(N_name, script, input, extra stamp texts, environment)
define stage
$(B)/$(1).stamp: $(3) FORCE | $(B)
	@$$(STAMP) $$@ $(3) $(2) $$(if $$(filter %.py,$(2)),$$(LOAD_PY),$$(LOAD)) $$(LIBS) -- $(4) $(5) "$(RC_SCALE)" "$(CLOCK_LAYERS)"
$(B)/$(1).odb: $(B)/$(1).stamp | $(B)/logs $(B)/reports
	$(5) STAGE=$(1) IN=$(3) OUT=$$@ REPORT=$(B)/reports/$(1) $$(if $$(filter %.py,$(2)),$$(OPENROAD_PY),$$(OPENROAD)) \
	    $(2) 2>&1 | tee $(B)/logs/$(1).log
endef

$(eval $(call stage,1_floorplan,flow/floorplan.py,$(NETLIST),"$(FP_UTIL) $(FP_CORE_SIDE) $(NOTCH_FRAC) $(CORE_MARGIN) $(MACRO_CHANNEL) $(SAMPLE_GAP) $(TIE_FANOUT)"))
$(eval $(call stage,2_macros,flow/macros.py,$(B)/1_floorplan.odb,"$(MACRO_CHANNEL) $(SAMPLE_GAP) $(MACRO_HALO) $(STRIP_OPEN) $(MOUTH_STRIP) $(MOUTH_WEST)"))
# The final revision's pins are the base's, shape by shape.
PINS_SCRIPT := flow/pins.py
PINS_ENV    :=
ifeq ($(REVISION),final)
PINS_FROM   ?= build/flow/final/$(TOP).odb
PINS_SCRIPT := flow/pins_copy.py
PINS_ENV    := PINS_FROM=$(PINS_FROM)
# The stamp follows what pins_copy.py reads from the base (pin_digest.py),
# so any base database from its pin stage on serves alike.
$(B)/pins_from.stamp: FORCE | $(B)/logs
	@test -f $(PINS_FROM) || { echo "no base database $(PINS_FROM) to copy the pins from"; exit 1; }
	@PINS_FROM=$(PINS_FROM) OUT=$(B)/pins_from.txt $(OPENROAD_PY) flow/pin_digest.py > $(B)/logs/pin_digest.log 2>&1 \
	    || { cat $(B)/logs/pin_digest.log; exit 1; }
	@$(STAMP) $@ $(B)/pins_from.txt flow/pin_digest.py
# The stage's stamp takes the digest, not the base database's path.
$(B)/3_pins.stamp: $(B)/2_macros.odb $(B)/pins_from.stamp FORCE | $(B)
	@$(STAMP) $@ $(B)/2_macros.odb $(PINS_SCRIPT) $(LOAD_PY) $(LIBS) $(B)/pins_from.txt -- "$(RC_SCALE)"
$(B)/3_pins.odb: $(B)/3_pins.stamp | $(B)/logs $(B)/reports
	$(PINS_ENV) STAGE=3_pins IN=$(B)/2_macros.odb OUT=$@ REPORT=$(B)/reports/3_pins $(OPENROAD_PY) \
	    $(PINS_SCRIPT) 2>&1 | tee $(B)/logs/3_pins.log
else
$(eval $(call stage,3_pins,$(PINS_SCRIPT),$(B)/2_macros.odb,"$(PIN_LAYER_H) $(PIN_LAYER_V) $(HOST_PIN_SPAN) $(WEST_PIN_SPAN) $(SAMPLE_GAP) $(PIN_INSET)",$(PINS_ENV)))
endif
$(eval $(call stage,4_scan,flow/scan.py,$(B)/3_pins.odb,))
$(eval $(call stage,5_pdn,flow/pdn.tcl,$(B)/4_scan.odb,"$(PDN_TM1_WIDTH) $(PDN_TM1_PITCH) $(PDN_M5_WIDTH) $(PDN_M5_PITCH) $(PDN_STACK_KEEP)"))
# The final revision's global placement starts from the base's (seed.py),
# so that its units lie where the base's do.
ifeq ($(REVISION),final)
SEED_FROM   ?= build/flow/6_gpl.odb
$(B)/seed_from.stamp: FORCE | $(B)
	@test -f $(SEED_FROM) || { echo "no base placement $(SEED_FROM) to start from"; exit 1; }
	@$(STAMP) $@ $(SEED_FROM)
$(B)/5_seed.stamp $(B)/5_seed.odb: $(B)/seed_from.stamp
$(eval $(call stage,5_seed,flow/seed.py,$(B)/5_pdn.odb,,SEED_FROM=$(SEED_FROM)))
$(eval $(call stage,6_gpl,flow/gpl.tcl,$(B)/5_seed.odb,"$(PLACE_DENSITY) $(PLACE_PAD) $(SIGNAL_LAYERS) $(PLACE_ADJUST)",GPL_ARGS=-skip_initial_place))
else
$(eval $(call stage,6_gpl,flow/gpl.tcl,$(B)/5_pdn.odb,"$(PLACE_DENSITY) $(PLACE_PAD) $(SIGNAL_LAYERS) $(PLACE_ADJUST)",GPL_ARGS=))
endif
$(eval $(call stage,7_place,flow/place.tcl,$(B)/6_gpl.odb,"$(SIGNAL_LAYERS) $(REPAIR_TNS) $(REPAIR_PASSES) $(MACRO_HALO) $(PLACE_SETUP_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN)"))
$(eval $(call stage,7_scan,flow/scan_stitch.py,$(B)/7_place.odb,))
$(eval $(call stage,8_grt,flow/grt.tcl,$(B)/7_scan.odb,"$(GRT_ADJUST) $(SIGNAL_LAYERS) $(GRT_ITERATIONS)"))

# From the clock tree on, a session holds the fast corner too, and the SDC
# is read with the tree built.
POST_TREE := CORNERS="slow fast"
$(eval $(call stage,9_cts,flow/cts.tcl,$(B)/7_scan.odb,"$(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(CTS_TRUNK_REPEAT) $(CTS_SINK_REACH) $(CTS_BRANCH_MIN) $(CTS_BRANCH_TOLERANCE) $(CTS_MACRO_LEAD) $(HOLD_MARGIN) $(CTS_SETUP_MARGIN) $(REPAIR_TNS) $(REPAIR_PASSES) $(MACRO_HALO) $(LIB_FAST) $(SRAM_LIB_FAST)",$(POST_TREE)))
$(eval $(call stage,9_shift,flow/shift_hold.tcl,$(B)/9_cts.odb,"$(HOLD_MARGIN) $(ECO_MAX_MOVE)",$(POST_TREE) TREE=1 SDC=$(SDC_SHIFT)))
$(eval $(call stage,10_grt,flow/groute.tcl,$(B)/9_shift.odb,"$(GRT_ADJUST) $(SIGNAL_LAYERS) $(GRT_ITERATIONS) $(HOLD_MARGIN) $(ANTENNA_MARGIN) $(GRT_SETUP_MARGIN) $(REPAIR_PASSES) $(GRT_MAX_MOVE) $(DIODE_REACH)",$(POST_TREE) TREE=1))
$(eval $(call stage,11_route,flow/droute.tcl,$(B)/10_grt.odb,"$(TOP_SIGNAL_LAYER) $(FIRST_DRT_ITERATIONS) $(ANTENNA_MARGIN) $(GRT_ADJUST) $(SIGNAL_LAYERS) $(GRT_ITERATIONS)",$(POST_TREE) TREE=1))
$(B)/11_extract.stamp: $(B)/11_route.odb FORCE | $(B)
	@$(STAMP) $@ $(B)/11_route.odb flow/extract.tcl $(LOAD) $(TECH_LEF) -- "$(RC_SCALE)"
$(B)/11_route.spef: $(B)/11_extract.stamp
	CORNERS="slow fast" TREE=1 IN=$(B)/11_route.odb OUT=$(B)/11_route $(OPENROAD) flow/extract.tcl > $(B)/logs/11_extract.log 2>&1
$(B)/12_eco.stamp: $(B)/11_route.spef
$(eval $(call stage,12_eco,flow/eco.tcl,$(B)/11_route.odb,"$(REPAIR_PASSES) $(MACRO_HALO) $(ECO_HOLD_MARGIN) $(ECO_MAX_MOVE) $(DIODE_REACH) $(SLEW_MARGIN) $(CAP_MARGIN)",$(POST_TREE) TREE=1))
$(eval $(call stage,13_reroute,flow/reroute.tcl,$(B)/12_eco.odb,"$(ECO_GRT_ADJUST) $(GRT_ADJUST) $(SIGNAL_LAYERS) $(GRT_ITERATIONS) $(DRT_ITERATIONS) $(ANTENNA_ROUNDS) $(ECO_MAX_MOVE) $(DIODE_REACH) $(JUMPER_ROUNDS) $(ANTENNA_DIODE) $(ANTENNA_MARGIN)",$(POST_TREE) TREE=1))
# A last round on the rerouted wires: hold in shift mode, then slew,
# capacitance, setup sizing, functional hold and antenna diodes, and the
# routing of only the nets that these touched.
$(eval $(call stage,14_shift,flow/shift_eco.tcl,$(B)/13_reroute.odb,"$(ECO_HOLD_MARGIN) $(ECO_MAX_MOVE)",$(POST_TREE) TREE=1 SDC=$(SDC_SHIFT) SPEF=$(B)/13_reroute))
$(eval $(call stage,15_touchup,flow/touchup.tcl,$(B)/14_shift.odb,"$(REPAIR_PASSES) $(MACRO_HALO) $(ECO_HOLD_MARGIN) $(ECO_MAX_MOVE) $(DIODE_REACH) $(SLEW_MARGIN) $(CAP_MARGIN)",$(POST_TREE) TREE=1 SPEF=$(B)/13_reroute))
$(eval $(call stage,16_touchroute,flow/touchroute.tcl,$(B)/15_touchup.odb,"$(ECO_GRT_ADJUST) $(GRT_ADJUST) $(SIGNAL_LAYERS) $(GRT_ITERATIONS) $(DRT_ITERATIONS) $(TOUCH_ANTENNA_ROUNDS) $(ECO_MAX_MOVE) $(DIODE_REACH)",$(POST_TREE) TREE=1))
# The nets that the routing detoured (flow/detour_census.py) lose their
# wires and are routed on their pattern routes (flow/detour.tcl); the census
# is taken again on the result, which fails if the detoured wire grew.
DETOUR_ENV := DETOUR_RATIO=$(DETOUR_RATIO) DETOUR_EXTRA=$(DETOUR_EXTRA)
$(B)/17_detour.stamp: $(B)/16_touchroute.odb FORCE | $(B)
	@$(STAMP) $@ $(B)/16_touchroute.odb flow/detour.tcl flow/detour_census.py $(LOAD_PY) $(LIBS) \
	    -- "$(DETOUR_RATIO) $(DETOUR_EXTRA) $(ECO_GRT_ADJUST) $(GRT_ADJUST) $(SIGNAL_LAYERS) $(GRT_ITERATIONS) $(DRT_ITERATIONS)" \
	    "$(RC_SCALE)" "$(CLOCK_LAYERS)"
$(B)/17_detour.odb: $(B)/17_detour.stamp | $(B)/logs $(B)/reports
	$(DETOUR_ENV) IN=$(B)/16_touchroute.odb LIST=$(B)/reports/17_detour.before.txt \
	    $(OPENROAD_PY) flow/detour_census.py 2>&1 | tee $(B)/logs/17_detour.log
	$(POST_TREE) TREE=1 STAGE=17_detour IN=$(B)/16_touchroute.odb OUT=$@ LIST=$(B)/reports/17_detour.before.txt \
	    REPORT=$(B)/reports/17_detour $(OPENROAD) flow/detour.tcl 2>&1 | tee -a $(B)/logs/17_detour.log
	$(DETOUR_ENV) IN=$@ BEFORE=$(B)/reports/17_detour.before.txt LIST=$(B)/reports/17_detour.after.txt \
	    $(OPENROAD_PY) flow/detour_census.py 2>&1 | tee -a $(B)/logs/17_detour.log

# Last setup repair on the routed database: swaps in place on the worst
# paths, and the routing of only the swapped cells' nets (flow/fit.tcl).
$(eval $(call stage,18_fit,flow/fit.tcl,$(B)/17_detour.odb,"$(FIT_HOLD_MARGIN) $(FIT_ROUNDS) $(FIT_ENDPOINTS) $(FIT_CLOCK_SLEW) $(FIT_ANTENNA_ROUNDS) $(FIT_DIODE_REACH) $(ANTENNA_DIODE) $(SLEW_MARGIN) $(CAP_MARGIN) $(ECO_MAX_MOVE) $(MACRO_HALO) $(ECO_GRT_ADJUST) $(GRT_ADJUST) $(SIGNAL_LAYERS) $(GRT_ITERATIONS) $(DRT_ITERATIONS)",$(POST_TREE) TREE=1))

# ---------------------------------------------------------------- final
# Fill, the final database and DEF, and the GDS streamed from that DEF
FINAL := $(B)/final/$(TOP)
final: $(FINAL).gds $(B)/reports/final.png

$(B)/final.stamp: $(B)/18_fit.odb FORCE | $(B)
	@$(STAMP) $@ $(B)/18_fit.odb flow/final.tcl $(LOAD) $(LIBS) -- "$(FILL_CELLS)" "$(RC_SCALE)"
$(FINAL).odb: $(B)/final.stamp | $(B)/logs $(B)/reports
	mkdir -p $(B)/final
	CORNERS="slow fast" TREE=1 STAGE=final IN=$(B)/18_fit.odb OUT=$@ REPORT=$(B)/reports/final \
	    $(OPENROAD) flow/final.tcl 2>&1 | tee $(B)/logs/final.log
# The DEF is written with the database; a rule of its own without a recipe
# left make with the old DEF's date, and a stale GDS.
$(FINAL).gds: $(FINAL).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(FINAL).def -rd out=$@ -rd top=$(TOP) \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" \
	    -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds" \
	    2>&1 | tee $(B)/logs/gds.log

# Feed points for the IR check, at the chip's TopMetal2 crossings; the file
# is committed, so this runs by hand after a change of the grid.
power-sources: $(FINAL).odb flow/power_sources.py
	IN=$< OUT=signoff/bobr_ce.power.toml $(OPENROAD_PY) flow/power_sources.py 2>&1 \
	    | tee $(B)/logs/power_sources.log
$(B)/reports/final.png: $(FINAL).odb flow/picture.py flow/image.py
	IN=$< OUT_BOXES=$(B)/reports/final.boxes CONGESTION=$(B)/reports/10_grt.congestion.rpt \
	    $(OPENROAD_PY) flow/picture.py > $(B)/logs/final_picture.log 2>&1
	klayout -zz -r flow/image.py -rd boxes=$(B)/reports/final.boxes -rd out=$@

# ---------------------------------------------------------------- views
# Hand-off views of a routed database and the DEF beside it (VIEWS_FROM,
# without extension), by default the revision's own final database. The GDS
# is the one the final stage streams from that DEF.
VIEWS_FROM   ?= $(FINAL)
VIEWS        ?= build/views/$(REVISION)
VIEW         := $(VIEWS)/$(TOP)
VIEW_WORK    := $(VIEWS)/work
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift
SUPPLY_LAYER := TopMetal1
CORNER_LIBS_slow := $(LIB_SLOW) $(SRAM_LIB_SLOW)
CORNER_LIBS_fast := $(LIB_FAST) $(SRAM_LIB_FAST)

views: $(VIEW).gds $(VIEW).lef $(VIEW).v $(addprefix $(VIEW).,$(addsuffix .spef,$(VIEW_CORNERS))) \
       $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib) $(addprefix $(VIEWS)/,$(addsuffix .sdc,$(VIEW_MODES))) \
       $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/reports/$(mode)_$(corner).slack.txt))

$(VIEWS) $(VIEW_WORK) $(VIEWS)/reports:
	mkdir -p $@

$(VIEW).gds: $(VIEWS_FROM).gds | $(VIEWS)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc | $(VIEWS)
	cp $< $@

$(VIEW_WORK)/netlist.stamp: $(VIEWS_FROM).odb FORCE | $(VIEW_WORK)
	@$(STAMP) $@ $(VIEWS_FROM).odb flow/netlist.tcl
$(VIEW).v: $(VIEW_WORK)/netlist.stamp
	IN=$(VIEWS_FROM).odb OUT=$@ $(OPENROAD) flow/netlist.tcl > $(VIEW_WORK)/netlist.log 2>&1

# The abstract is checked against its database before it is kept.
$(VIEW_WORK)/lef.stamp: $(VIEWS_FROM).odb FORCE | $(VIEW_WORK)
	@$(STAMP) $@ $(VIEWS_FROM).odb flow/abstract.py flow/check_lef.py flow/odbflow.py -- "$(TOP_SIGNAL_LAYER) $(SUPPLY_LAYER)"
$(VIEW).lef: $(VIEW_WORK)/lef.stamp
	IN=$(VIEWS_FROM).odb OUT=$@ $(OPENROAD_PY) flow/abstract.py > $(VIEW_WORK)/lef.log 2>&1
	IN=$(VIEWS_FROM).odb LEF=$@ SUPPLY_LAYER=$(SUPPLY_LAYER) $(OPENROAD_PY) flow/check_lef.py 2>&1 \
	    | tee $(VIEW_WORK)/check_lef.log | grep "^PASS\|^FAIL\|^ERROR"

# Each corner's SPEF carries its capacitance scale in C_UNIT, as in the flow;
# the unscaled extraction is not kept.
$(VIEW_WORK)/extract.stamp: $(VIEWS_FROM).odb FORCE | $(VIEW_WORK)
	@$(STAMP) $@ $(VIEWS_FROM).odb flow/extract.tcl $(LOAD) $(TECH_LEF) -- "$(RC_SCALE)"
$(addprefix $(VIEW).,$(addsuffix .spef,$(VIEW_CORNERS))) &: $(VIEW_WORK)/extract.stamp
	CORNERS="slow fast" TREE=1 IN=$(VIEWS_FROM).odb OUT=$(VIEW) $(OPENROAD) flow/extract.tcl \
	    > $(VIEW_WORK)/extract.log 2>&1
	rm -f $(VIEW).spef

# write_timing_model counts the clock port's driving cell into every arc, so
# the models are written without one on the clock ports.
$(VIEW_WORK)/model.sdc: $(SDC_FUNC) | $(VIEW_WORK)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@
	@grep -q "^set_driving_cell .*\[all_inputs -no_clocks\]$$" $@ || \
	    { echo "$<: no set_driving_cell on [all_inputs] to take the clocks from"; rm -f $@; exit 1; }

# view_model(corner): Liberty model of the functional mode, in a session of
# its own
define view_model
$(VIEW_WORK)/$(1)_model.stamp: $(VIEW).$(1).spef $(VIEW_WORK)/model.sdc FORCE | $(VIEW_WORK)
	@$$(STAMP) $$@ $(VIEWS_FROM).odb $(VIEW).$(1).spef $(VIEW_WORK)/model.sdc flow/corner.tcl flow/load.tcl \
	    $(CORNER_LIBS_$(1)) $(TECH_LEF) -- "$(RC_SCALE)"
$(VIEW)_$(1).lib: $(VIEW_WORK)/$(1)_model.stamp
	CORNER=$(1) IN=$(VIEWS_FROM).odb SDC=$(VIEW_WORK)/model.sdc PARASITICS=$(VIEW) LIB=$$@ \
	    $$(OPENROAD) flow/corner.tcl > $(VIEW_WORK)/$(1)_model.log 2>&1
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner))))

# view_timing(mode, corner): slack and path reports from the views' SPEF
define view_timing
$(VIEW_WORK)/$(1)_$(2)_timing.stamp: $(VIEW).$(2).spef FORCE | $(VIEW_WORK)
	@$$(STAMP) $$@ $(VIEWS_FROM).odb $(VIEW).$(2).spef constraints/$(1).sdc flow/corner.tcl flow/load.tcl \
	    $(CORNER_LIBS_$(2)) $(TECH_LEF) -- "$(RC_SCALE)"
$(VIEWS)/reports/$(1)_$(2).slack.txt: $(VIEW_WORK)/$(1)_$(2)_timing.stamp | $(VIEWS)/reports
	CORNER=$(2) IN=$(VIEWS_FROM).odb SDC=constraints/$(1).sdc PARASITICS=$(VIEW) REPORT=$(VIEWS)/reports/$(1)_$(2) \
	    $$(OPENROAD) flow/corner.tcl > $(VIEW_WORK)/$(1)_$(2)_timing.log 2>&1
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

# The abstract check must refuse the stock abstract, which blocks the notch
# and TopMetal2, and an abstract that lost a pin.
views-selftest: $(VIEW).lef
	IN=$(VIEWS_FROM).odb OUT=$(VIEW_WORK)/stock.lef $(OPENROAD) flow/stock_abstract.tcl > $(VIEW_WORK)/stock.log 2>&1
	sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(VIEW).lef > $(VIEW_WORK)/pinless.lef
	@for lef in $(VIEW_WORK)/stock.lef $(VIEW_WORK)/pinless.lef; do \
	    if IN=$(VIEWS_FROM).odb LEF=$$lef SUPPLY_LAYER=$(SUPPLY_LAYER) $(OPENROAD_PY) flow/check_lef.py \
	            > $(VIEW_WORK)/check_lef_bad.log 2>&1; then \
	        echo "FAIL: the abstract check passed $$lef"; exit 1; \
	    fi; \
	    grep "^FAIL" $(VIEW_WORK)/check_lef_bad.log; echo "PASS: $$lef was refused"; \
	done

# ---------------------------------------------------------------- pictures
# KLayout draws the boxes that picture.py takes from the database, with the
# global router's overflow in red.
$(B)/reports/%.png: $(B)/%.odb flow/picture.py flow/image.py
	IN=$< OUT_BOXES=$(B)/reports/$*.boxes CONGESTION=$(B)/reports/$*.congestion.rpt \
	    $(OPENROAD_PY) flow/picture.py > $(B)/logs/$*_picture.log 2>&1
	klayout -zz -r flow/image.py -rd boxes=$(B)/reports/$*.boxes -rd out=$@

# ---------------------------------------------------------------- checks
PLACED ?= $(B)/7_scan.odb
check-floorplan: $(PLACED)
	IN=$(PLACED) $(OPENROAD_PY) flow/check_floorplan.py 2>&1 | tee $(B)/logs/check_floorplan.log

# The bad case must fail the check; its database is built from the placed one.
check-floorplan-selftest: $(B)/6_gpl.odb
	IN=$(B)/6_gpl.odb OUT=$(B)/selftest_bad.odb CASE=tests/cases/floorplan_bad.tcl \
	    $(OPENROAD) flow/apply_case.tcl > $(B)/logs/selftest_case.log 2>&1
	@if IN=$(B)/selftest_bad.odb $(OPENROAD_PY) flow/check_floorplan.py \
	        > $(B)/logs/selftest_check.txt 2>&1; then \
	    echo "FAIL: check_floorplan passed the bad case"; exit 1; \
	else \
	    grep "^FAIL" $(B)/logs/selftest_check.txt; echo "PASS: the bad case was refused"; \
	fi

# The pin copy must refuse a base database with a port renamed, which is
# missing on both sides, and one whose die lost its notch.
PINS_CASES := pins_renamed outline_boxed

pins-copy-selftest: $(B)/2_macros.odb
	@test "$(REVISION)" = final || { echo "pins-copy-selftest needs REVISION=final"; exit 1; }
	@for case in $(PINS_CASES); do \
	    IN=$(PINS_FROM) OUT=$(B)/$${case}_base.odb CASE=tests/cases/$$case.tcl \
	        $(OPENROAD) flow/apply_case.tcl > $(B)/logs/$${case}_case.log 2>&1 || exit 1; \
	    if PINS_FROM=$(B)/$${case}_base.odb IN=$(B)/2_macros.odb OUT=$(B)/pins_bad.odb \
	            $(OPENROAD_PY) flow/pins_copy.py > $(B)/logs/pins_bad.log 2>&1; then \
	        echo "FAIL: the pin copy passed the base of $$case"; exit 1; \
	    fi; \
	    grep "^ERROR" $(B)/logs/pins_bad.log; echo "PASS: the base of $$case was refused"; \
	done

# ---------------------------------------------------------------- four-state
# Icarus on the synthesized netlist with the kit's cell and SRAM models; the
# self-test leaves the resets high and must see unknown outputs.
SIM_CELLS := $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v $(SRAM_DIR)/verilog/$(SRAM_MASTER).v \
             $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(B)/four_state.vvp: $(NETLIST) tb/four_state_tb.v
	iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $@ tb/four_state_tb.v $(NETLIST) $(SIM_CELLS) \
	    > $(B)/logs/four_state_build.log 2>&1

four-state: $(B)/four_state.vvp
	vvp -n $< | tee $(B)/logs/four_state.log
	@grep -q "^FOUR-STATE PASS" $(B)/logs/four_state.log

four-state-selftest: $(B)/four_state.vvp
	@if vvp -n $< +no_reset > $(B)/logs/four_state_bad.log 2>&1 && \
	        grep -q "^FOUR-STATE PASS" $(B)/logs/four_state_bad.log; then \
	    echo "FAIL: the four-state check passed without a reset"; exit 1; \
	else \
	    grep "^FOUR-STATE FAIL" $(B)/logs/four_state_bad.log; echo "PASS: the run without a reset was refused"; \
	fi

# ---------------------------------------------------------------- scan shift
# Icarus on the stitched netlist, shifting every chain and then holding
# functional mode. The scan flops' Q gets 0.1 ns in a generated copy of the
# cell models, since with zero delay a flop behind a clock gate takes its
# neighbour's new value. The self-test must fail three times: with chain 0
# expected one flop longer, with one link of chain 3 cut, and with the
# scan_out gate of chain 5 bypassed.
SCAN_CASES := $(B)/scan_broken $(B)/scan_ungated

$(addsuffix .odb,$(SCAN_CASES)): $(B)/%.odb: $(B)/7_scan.odb tests/cases/%.tcl
	IN=$< OUT=$@ CASE=tests/cases/$*.tcl $(OPENROAD) flow/apply_case.tcl \
	    > $(B)/logs/$*_case.log 2>&1

$(B)/7_scan.v $(addsuffix .v,$(SCAN_CASES)): $(B)/%.v: $(B)/%.odb flow/netlist.tcl
	IN=$< OUT=$@ $(OPENROAD) flow/netlist.tcl > $(B)/logs/$*_netlist.log 2>&1

$(B)/scan_cells.v: $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v
	sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' $< > $@
	@grep -q "buf #0.1 (Q" $@ || { echo "scan_cells.v: no flop output found to delay"; exit 1; }

$(B)/7_scan.vvp $(addsuffix .vvp,$(SCAN_CASES)): $(B)/%.vvp: $(B)/%.v $(B)/scan_cells.v tb/scan_shift_tb.v
	iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $@ tb/scan_shift_tb.v $< $(B)/scan_cells.v \
	    $(filter-out %/sg13g2_stdcell.v,$(SIM_CELLS)) > $(B)/logs/$*_build.log 2>&1

SCAN_LENGTHS := +lengths=$(B)/reports/7_scan.lengths.txt

scan-sim: $(B)/7_scan.vvp
	vvp -n $< $(SCAN_LENGTHS) | tee $(B)/logs/scan_shift.log
	@grep -q "^SCAN-SHIFT PASS" $(B)/logs/scan_shift.log

scan-sim-selftest: $(B)/7_scan.vvp $(addsuffix .vvp,$(SCAN_CASES))
	@for run in "$(B)/7_scan.vvp +length_error=1" $(addsuffix .vvp,$(SCAN_CASES)); do \
	    if vvp -n $$run $(SCAN_LENGTHS) > $(B)/logs/scan_shift_bad.log 2>&1 && \
	            grep -q "^SCAN-SHIFT PASS" $(B)/logs/scan_shift_bad.log; then \
	        echo "FAIL: the scan check passed $$run"; exit 1; \
	    fi; \
	    grep "^SCAN-SHIFT FAIL" $(B)/logs/scan_shift_bad.log; echo "PASS: $$run was refused"; \
	done

# The final netlist shifts through every chain too.
$(FINAL).v: $(FINAL).odb flow/netlist.tcl
	IN=$< OUT=$@ $(OPENROAD) flow/netlist.tcl > $(B)/logs/final_netlist.log 2>&1
$(FINAL).vvp: $(FINAL).v $(B)/scan_cells.v tb/scan_shift_tb.v
	iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $@ tb/scan_shift_tb.v $< $(B)/scan_cells.v \
	    $(filter-out %/sg13g2_stdcell.v,$(SIM_CELLS)) > $(B)/logs/final_scan_build.log 2>&1

scan-sim-final: $(FINAL).vvp
	vvp -n $< $(SCAN_LENGTHS) | tee $(B)/logs/final_scan_shift.log
	@grep -q "^SCAN-SHIFT PASS" $(B)/logs/final_scan_shift.log

# ---------------------------------------------------------------- equivalence
# The status encoder's output register takes the next header from registers
# alone; a proof by induction shows it equal to its earlier form, and the
# self-test sees the proof fail on a copy with the next header index wrong.
sts-equiv:
	@mkdir -p build
	STS_RTL=rtl/sts_encoder.sv yosys -q -l build/sts_equiv.log -c tests/cases/sts_encoder_equiv.tcl
	@grep -q "^STS-EQUIV PASS" build/sts_equiv.log

sts-equiv-selftest:
	@mkdir -p build
	sed 's/read_index_q + {1.b0, tvalid_q};/read_index_q;/' rtl/sts_encoder.sv > build/sts_encoder_bad.sv
	@! cmp -s rtl/sts_encoder.sv build/sts_encoder_bad.sv || { echo "FAIL: no broken copy was made"; exit 1; }
	@if STS_RTL=build/sts_encoder_bad.sv yosys -q -l build/sts_equiv_bad.log -c tests/cases/sts_encoder_equiv.tcl \
	        > /dev/null 2>&1; then \
	    echo "FAIL: the equivalence proof passed a broken copy"; exit 1; \
	else \
	    grep "unproven" build/sts_equiv_bad.log | tail -1; echo "PASS: the broken copy was refused"; \
	fi

# The trajectory unit's stage-1 gain step sums the low 24 bits only; a proof
# by induction shows the unit equal to its earlier form, and the self-test
# sees the proof fail on a copy with the underflow test wrong.
traj-equiv:
	@mkdir -p build
	TRAJ_RTL=rtl/traj_unit.sv yosys -q -l build/traj_equiv.log -c tests/cases/traj_unit_equiv.tcl
	@grep -q "^TRAJ-EQUIV PASS" build/traj_equiv.log

traj-equiv-selftest:
	@mkdir -p build
	sed "s/(gain_high == 16'd0)/(gain_high == 16'd1)/" rtl/traj_unit.sv > build/traj_unit_bad.sv
	@! cmp -s rtl/traj_unit.sv build/traj_unit_bad.sv || { echo "FAIL: no broken copy was made"; exit 1; }
	@if TRAJ_RTL=build/traj_unit_bad.sv yosys -q -l build/traj_equiv_bad.log -c tests/cases/traj_unit_equiv.tcl \
	        > /dev/null 2>&1; then \
	    echo "FAIL: the equivalence proof passed a broken copy"; exit 1; \
	else \
	    grep "unproven" build/traj_equiv_bad.log | tail -1; echo "PASS: the broken copy was refused"; \
	fi

# The event counter increments its count as two bytes, with the carry into
# the high byte and the full flag held in registers. The proof first shows
# the flags' invariant (an assertion in the RTL) by induction from reset,
# then assumes it in the induction over the matched registers. The
# self-test sees the proof fail on a copy whose high byte takes its carry
# from the full flag.
counter-equiv:
	@mkdir -p build
	COUNTER_RTL=rtl/event_counter.sv yosys -q -l build/counter_equiv.log -c tests/cases/event_counter_equiv.tcl
	@grep -q "^COUNTER-EQUIV PASS" build/counter_equiv.log

counter-equiv-selftest:
	@mkdir -p build
	sed 's/{7.d0, low_ones_q}/{7'"'"'d0, full_q}/' rtl/event_counter.sv > build/event_counter_bad.sv
	@! cmp -s rtl/event_counter.sv build/event_counter_bad.sv || { echo "FAIL: no broken copy was made"; exit 1; }
	@if COUNTER_RTL=build/event_counter_bad.sv yosys -q -l build/counter_equiv_bad.log -c tests/cases/event_counter_equiv.tcl \
	        > /dev/null 2>&1; then \
	    echo "FAIL: the equivalence proof passed a broken copy"; exit 1; \
	else \
	    grep "unproven\|proof did fail" build/counter_equiv_bad.log | tail -1; echo "PASS: the broken copy was refused"; \
	fi

# The sequencer increments next_time in four 10-bit groups, with the carry
# into each group held in a register. The proof is built as the counter's,
# and the self-test sees it fail on a copy whose flags ignore a load in a
# cycle that opens no slot.
seq-equiv:
	@mkdir -p build
	SEQ_RTL=rtl/seq.sv yosys -q -l build/seq_equiv.log -c tests/cases/seq_equiv.tcl
	@grep -q "^SEQ-EQUIV PASS" build/seq_equiv.log

seq-equiv-selftest:
	@mkdir -p build
	sed 's/next_ones   <= time_load ? load_ones : next_ones;/next_ones   <= next_ones;/' rtl/seq.sv > build/seq_bad.sv
	@! cmp -s rtl/seq.sv build/seq_bad.sv || { echo "FAIL: no broken copy was made"; exit 1; }
	@if SEQ_RTL=build/seq_bad.sv yosys -q -l build/seq_equiv_bad.log -c tests/cases/seq_equiv.tcl \
	        > /dev/null 2>&1; then \
	    echo "FAIL: the equivalence proof passed a broken copy"; exit 1; \
	else \
	    grep "unproven\|proof did fail" build/seq_equiv_bad.log | tail -1; echo "PASS: the broken copy was refused"; \
	fi

# ---------------------------------------------------------------- pin table
# The integration notes' pin table, from the final databases of both
# revisions (written by hand after both are built, and committed).
# FINAL_BUILT=0 writes the base's pins alone, with the final's column not
# filled, while the final revision has no final database.
FINAL_BUILT ?= 1
pin-table: flow/pin_table.py
	BASE=build/flow/final/$(TOP).odb FINAL=build/final/final/$(TOP).odb FINAL_BUILT=$(FINAL_BUILT) \
	    OUT=doc/pin_table.rst $(OPENROAD_PY) flow/pin_table.py

# ---------------------------------------------------------------- orientation
# Every standard cell of the final database lies in an orientation that its
# row allows; the self-test mirrors one cell and must see the check fail.
orientation: $(FINAL).odb flow/orientation.tcl
	IN=$< $(OPENROAD) flow/orientation.tcl 2>&1 | tee $(B)/logs/orientation.log
	@grep -q "^ORIENTATION PASS" $(B)/logs/orientation.log

orientation-selftest: $(FINAL).odb flow/orientation.tcl
	@if IN=$< BREAK=1 $(OPENROAD) flow/orientation.tcl > $(B)/logs/orientation_bad.log 2>&1 && \
	        grep -q "^ORIENTATION PASS" $(B)/logs/orientation_bad.log; then \
	    echo "FAIL: the orientation check passed a mirrored cell"; exit 1; \
	else \
	    grep "ORIENTATION FAIL" $(B)/logs/orientation_bad.log; echo "PASS: the mirrored cell was refused"; \
	fi

# The detour census must refuse a list that names a net without a wire, and
# a list whose detours are shorter than those of the database it is held to
# (the touch-up's routed database, before the detour stage). The second list
# gives its net 990 um less wire than its box, so it is shorter than the
# detours of any database, none included.
DETOUR_CASES := detour_missing detour_grown
detour-selftest: $(B)/17_detour.odb flow/detour_census.py
	@for case in $(DETOUR_CASES); do \
	    if $(DETOUR_ENV) IN=$(B)/16_touchroute.odb BEFORE=tests/cases/$$case.txt LIST=$(B)/logs/$${case}_list.txt \
	            $(OPENROAD_PY) flow/detour_census.py > $(B)/logs/$${case}.log 2>&1; then \
	        echo "FAIL: the detour census passed tests/cases/$$case.txt"; exit 1; \
	    fi; \
	    grep "^ERROR" $(B)/logs/$${case}.log; echo "PASS: tests/cases/$$case.txt was refused"; \
	done

# ---------------------------------------------------------------- sign-off
# Everything from the RTL to the GDS, the project's own runs, and then every
# check of the sign-off tool in both modes and at both corners. The target
# fails while the tool's verdict is FAIL. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
signoff:
	$(MAKE) final orientation orientation-selftest detour-selftest scan-sim-final scan-sim-selftest four-state four-state-selftest
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(THREADS) --out build/signoff/$(SIGNOFF_NAME) $(SIGNOFF_FLAGS) 2>&1 \
	    | tee $(B)/logs/signoff.log

early: $(PLACED)
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(PLACED) -j $(THREADS) --out build/signoff/early

clean-flow:
	rm -rf $(B)/*.odb $(B)/*.stamp $(B)/synth
