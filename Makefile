# FDB build

include flow/config.mk

BUILD     ?= build/fdb
FLOW_DIR  := flow
FUNC_SDC  := constraints/fdb_func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF   := signoff run signoff/fdb.toml
SIGNOFF_REVB := signoff run signoff/fdb_revb.toml
# Extra flags for the whole run of make signoff, such as --record
SIGNOFF_FLAGS ?=

export DESIGN FLOW_THREADS KIT_REF PLATFORM_DIR WAY_MACRO AGE_MACRO SYNTH_PERIOD_PS SYNTH_DONT_USE
export CORE_WIDTH CORE_ROWS DIE_MARGIN_X DIE_MARGIN_Y WEST_COLUMN WAY_GAP CHANNEL_HEIGHT AGE_X MACRO_HALO MACRO_WELL_CLEARANCE
export MOUTH_OUTSIDE MOUTH_INSIDE PDN_FIRST_VDD_ROW PLACE_DENSITY PLACE_GPL_ARGS SIGNAL_LAYERS
export BUILD FLOW_DIR FUNC_SDC RTL_FILES

# Cores of a stage: revision B's stages take ECO_CPUS, so that make -j2 signoff runs them beside revision A's
# sign-off on other cores
CPUS      = $(FLOW_CPUS)
ECO_CPUS ?= $(FLOW_CPUS)
PIN       = taskset -c $(CPUS)
OPENROAD  = $(PIN) openroad -no_init -exit
YOSYS     = $(PIN) yosys -q

.PHONY: all synth floorplan pdn place scan cts route fix sram_clocks finish own-checks signoff signoff-a signoff-b views md5 density density-a density-b excerpts eco own-checks-revb check-eco-moved-test early check-floorplan check-floorplan-test check-flow-test check-spef-opens-test \
  bench mutants regress formal-mutants prelayout ci model clean FORCE
.DELETE_ON_ERROR:

all: place

# Stage stamps
# A stage runs again when the content of its inputs changes, not their dates. inputs.sha is rewritten only
# when the hash of the stage's files, settings and previous stage differs, and done is a copy of it. A stage
# of another build folder names that folder as the last argument.
define stage_inputs
$(or $(5),$(BUILD))/$(1)/inputs.sha: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); echo "$(foreach name,$(COMMON_VARS) $(4),$(name)=$($(name)))"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "FLOW $(1) inputs changed"; fi
endef

# Run a stage with its log and run time, then mark it done
define run_stage
	@echo "FLOW $(1) started"
	@start=$$(date +%s); \
	if STAGE_DIR=$(or $(3),$(BUILD))/$(1) $(2) > $(or $(3),$(BUILD))/$(1)/$(1).log 2>&1; then \
	  echo "$$(( $$(date +%s) - start )) s" > $(or $(3),$(BUILD))/$(1)/runtime.txt; \
	  grep '^FLOW' $(or $(3),$(BUILD))/$(1)/$(1).log || true; \
	  echo "FLOW $(1) done in $$(cat $(or $(3),$(BUILD))/$(1)/runtime.txt)"; \
	else \
	  tail -30 $(or $(3),$(BUILD))/$(1)/$(1).log; echo "FLOW $(1) FAILED, see $(or $(3),$(BUILD))/$(1)/$(1).log"; exit 1; \
	fi
	@cp $(or $(3),$(BUILD))/$(1)/inputs.sha $(or $(3),$(BUILD))/$(1)/done
endef

# Files and settings that each stage reads
TCL_COMMON  := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/checks.tcl
COMMON_VARS := DESIGN KIT_REF PLATFORM_DIR WAY_MACRO AGE_MACRO FLOW_THREADS
SYNTH_VARS  := RTL_FILES SYNTH_PERIOD_PS SYNTH_DONT_USE
FLOOR_VARS  := CORE_WIDTH CORE_ROWS DIE_MARGIN_X DIE_MARGIN_Y WEST_COLUMN WAY_GAP CHANNEL_HEIGHT AGE_X MACRO_HALO MACRO_WELL_CLEARANCE \
  MOUTH_OUTSIDE MOUTH_INSIDE
PDN_VARS    := PDN_FIRST_VDD_ROW
PLACE_VARS  := PLACE_DENSITY PLACE_GPL_ARGS SIGNAL_LAYERS

# Synthesis
$(eval $(call stage_inputs,synth,$(RTL_FILES) $(FLOW_DIR)/synth.tcl,,$(SYNTH_VARS)))
$(BUILD)/synth/done: $(BUILD)/synth/inputs.sha
	$(call run_stage,synth,$(YOSYS) -l $(BUILD)/synth/yosys.log -c $(FLOW_DIR)/synth.tcl)

synth: $(BUILD)/synth/done

# Floorplan, macros, pins and scan flops
$(eval $(call stage_inputs,floorplan,$(FLOW_DIR)/floorplan.tcl $(TCL_COMMON) $(FUNC_SDC),$(BUILD)/synth/done,$(FLOOR_VARS)))
$(BUILD)/floorplan/done: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN)_synth.v $(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

floorplan: $(BUILD)/floorplan/done

# Power grid
$(eval $(call stage_inputs,pdn,$(FLOW_DIR)/pdn.tcl $(TCL_COMMON),$(BUILD)/floorplan/done,$(PDN_VARS)))
$(BUILD)/pdn/done: $(BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)

pdn: $(BUILD)/pdn/done

# Placement, timing report and picture
$(eval $(call stage_inputs,place,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/report.tcl scripts/timing_summary.py $(TCL_COMMON) \
  $(FUNC_SDC),$(BUILD)/pdn/done,$(PLACE_VARS)))
$(BUILD)/place/done: $(BUILD)/place/inputs.sha
	$(call run_stage,place,QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/place.tcl)
	@python3 scripts/timing_summary.py $(BUILD)/place/timing.rpt | tee $(BUILD)/place/timing_summary.txt

place: $(BUILD)/place/done doc/images/$(DESIGN)_placed.png

# Layout picture for the README, reduced to 800 pixels and 32 colours to stay under 300 kB
doc/images/$(DESIGN)_placed.png: $(BUILD)/place/done
	convert $(BUILD)/place/$(DESIGN)_placed.png -resize 800x -colors 32 PNG8:$@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 kB"; rm -f $@; exit 1; }

# Settings of the stages after placement
CLOCK_TRUNK_LAYERS      ?= Metal4-Metal5
CTS_ROOT_BUFFER         ?= sg13g2_buf_16
CTS_BUFFERS             ?= sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE        ?= 8
CTS_CLUSTER_DIAMETER    ?= 50
CTS_BUFFER_DISTANCE     ?= 300
CLOCK_SINK_REACH        ?= 300
SETUP_REPAIR_PASSES     ?= 200
HOLD_DELAY_CELL         ?= sg13g2_dlygate4sd3_1
HOLD_DELAY_ROUNDS       ?= 4
HOLD_DELAY_TARGET       ?= 0.05
HOLD_MARGIN             ?= 0.05
ROUTE_LAYER_ADJUSTMENTS ?= Metal2 0.4 Metal3 0.25 Metal4 0.15 Metal5 0.1
ROUTE_CONGESTION_ITERATIONS ?= 30
ROUTE_SLEW_MARGIN       ?= 40
ROUTE_CAP_MARGIN        ?= 20
FIX_SLEW_MARGIN         ?= 17
SRAM_CLOCK_LATE         ?= 0.3
FILL_CELLS              ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
CORNERS                 ?= slow typ fast
MODES                   ?= func shift
PYTHON                  ?= $(or $(PYTHON_EXE),python3)
export CLOCK_TRUNK_LAYERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CLOCK_SINK_REACH
export SETUP_REPAIR_PASSES HOLD_DELAY_CELL HOLD_DELAY_ROUNDS HOLD_DELAY_TARGET HOLD_MARGIN ROUTE_LAYER_ADJUSTMENTS
export FILL_CELLS SIGNAL_LAYERS ROUTE_CONGESTION_ITERATIONS ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN FIX_SLEW_MARGIN SRAM_CLOCK_LATE
SCAN_VARS  := SIGNAL_LAYERS
CTS_VARS   := SIGNAL_LAYERS CLOCK_TRUNK_LAYERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CLOCK_SINK_REACH SETUP_REPAIR_PASSES HOLD_DELAY_CELL HOLD_DELAY_ROUNDS HOLD_DELAY_TARGET HOLD_MARGIN
ROUTE_VARS := SIGNAL_LAYERS CLOCK_TRUNK_LAYERS ROUTE_LAYER_ADJUSTMENTS ROUTE_CONGESTION_ITERATIONS ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN \
  FILL_CELLS
FIX_VARS   := SIGNAL_LAYERS CLOCK_TRUNK_LAYERS ROUTE_LAYER_ADJUSTMENTS HOLD_MARGIN FILL_CELLS FIX_SLEW_MARGIN
SRAM_CLOCK_VARS := SIGNAL_LAYERS CLOCK_TRUNK_LAYERS ROUTE_LAYER_ADJUSTMENTS CTS_CLUSTER_SIZE SRAM_CLOCK_LATE FILL_CELLS
FINAL      := $(BUILD)/finish/$(DESIGN)_final

# Scan chains stitched by location
$(eval $(call stage_inputs,scan,$(FLOW_DIR)/scan.tcl $(TCL_COMMON) $(FUNC_SDC),$(BUILD)/place/done,$(SCAN_VARS)))
$(BUILD)/scan/done: $(BUILD)/scan/inputs.sha
	$(call run_stage,scan,$(OPENROAD) $(FLOW_DIR)/scan.tcl)

scan: $(BUILD)/scan/done

# Clock trees, then setup and hold repair
$(eval $(call stage_inputs,cts,$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/report.tcl $(TCL_COMMON) $(FUNC_SDC),$(BUILD)/scan/done,$(CTS_VARS)))
$(BUILD)/cts/done: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,$(OPENROAD) $(FLOW_DIR)/cts.tcl)
	@python3 scripts/timing_summary.py $(BUILD)/cts/timing.rpt | tee $(BUILD)/cts/timing_summary.txt

cts: $(BUILD)/cts/done

# Global and detailed routing, antenna repair and fill
$(eval $(call stage_inputs,route,$(FLOW_DIR)/route.tcl $(TCL_COMMON) $(FUNC_SDC),$(BUILD)/cts/done,$(ROUTE_VARS)))
$(BUILD)/route/done: $(BUILD)/route/inputs.sha
	$(call run_stage,route,$(OPENROAD) $(FLOW_DIR)/route.tcl)

route: $(BUILD)/route/done

# Timing and antenna repair on the routed layout
$(eval $(call stage_inputs,fix,$(FLOW_DIR)/fix.tcl $(FLOW_DIR)/slew_drivers.tcl $(FLOW_DIR)/extract.tcl scripts/spef_opens.py $(TCL_COMMON) \
  $(FUNC_SDC),$(BUILD)/route/done,$(FIX_VARS)))
$(BUILD)/fix/done: $(BUILD)/fix/inputs.sha
	$(call run_stage,fix,$(OPENROAD) $(FLOW_DIR)/fix.tcl)

fix: $(BUILD)/fix/done

# SRAM clock pins moved to an earlier leaf net on the routed layout
$(eval $(call stage_inputs,sram_clocks,$(FLOW_DIR)/sram_clocks.tcl $(FLOW_DIR)/extract.tcl scripts/spef_opens.py $(TCL_COMMON) \
  $(FUNC_SDC),$(BUILD)/fix/done,$(SRAM_CLOCK_VARS)))
$(BUILD)/sram_clocks/done: $(BUILD)/sram_clocks/inputs.sha
	$(call run_stage,sram_clocks,$(OPENROAD) $(FLOW_DIR)/sram_clocks.tcl)

sram_clocks: $(BUILD)/sram_clocks/done

# Final database, DEF, netlist, parasitics and GDS
$(eval $(call stage_inputs,finish,$(FLOW_DIR)/finish.tcl $(FLOW_DIR)/report.tcl scripts/stream_gds.py $(TCL_COMMON) \
  $(FUNC_SDC),$(BUILD)/sram_clocks/done,))
$(BUILD)/finish/done: $(BUILD)/finish/inputs.sha
	$(call run_stage,finish,$(OPENROAD) $(FLOW_DIR)/finish.tcl)
	$(PIN) $(PYTHON) scripts/stream_gds.py $(FINAL).def $(FINAL).gds $(BUILD)/finish/run > $(BUILD)/finish/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/finish/gds.log; exit 1; }
	@grep '^FLOW' $(BUILD)/finish/gds.log
	@python3 scripts/timing_summary.py $(BUILD)/finish/timing.rpt | tee $(BUILD)/finish/timing_summary.txt

finish: $(BUILD)/finish/done doc/images/$(DESIGN)_routed.png

# Picture of the final layout for the README, reduced like the placed one
doc/images/$(DESIGN)_routed.png: $(BUILD)/finish/done scripts/layout_picture.tcl
	FINAL=$(FINAL) OUT=$(BUILD)/finish/$(DESIGN)_routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl \
	  > $(BUILD)/finish/picture.log 2>&1 || { tail -20 $(BUILD)/finish/picture.log; exit 1; }
	convert $(BUILD)/finish/$(DESIGN)_routed.png -resize 800x -colors 32 PNG8:$@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 kB"; rm -f $@; exit 1; }

# The project's own sign-off checks on the final layout
# Each writes its figures to $(BUILD)/own/NAME.txt and fails on a miss. A miss listed in signoff/pending
# by the check's key is reported as open rather than failed.
OWN_CHECKS := clock_tree hold_buffers utilization scan_shift four_state
$(BUILD)/own/clock_tree.txt: $(BUILD)/finish/done scripts/clock_tree.tcl scripts/clock_tree.py
	@mkdir -p $(@D)
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  MODE=$$mode CORNER=$$corner FINAL=$(FINAL) OUT=$(BUILD)/own/clock_$${mode}_$${corner}.tsv \
	    $(OPENROAD) scripts/clock_tree.tcl > $(BUILD)/own/clock_$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 $(BUILD)/own/clock_$${mode}_$${corner}.log; exit 1; }; \
	done; done
	python3 scripts/clock_tree.py $(BUILD)/own/clock_*.tsv > $@.new; status=$$?; cat $@.new; mv $@.new $@; exit $$status

$(BUILD)/own/hold_buffers.txt $(BUILD)/own/utilization.txt: $(BUILD)/own/%.txt: $(BUILD)/finish/done \
  scripts/layout_figures.py
	@mkdir -p $(@D)
	$(PIN) openroad -python -exit scripts/layout_figures.py $(FINAL).odb $* > $@.new; status=$$?; cat $@.new; \
	  mv $@.new $@; exit $$status

$(BUILD)/own/scan_shift.txt: $(BUILD)/finish/done $(BUILD)/scan/done scripts/scan_shift.py scripts/scan_shift_tb.sv \
  scripts/clock_gate_model.v
	@mkdir -p $(@D)
	$(PIN) python3 scripts/scan_shift.py $(FINAL).v $(BUILD)/scan/chains.txt $(BUILD)/own/scan_shift > $@.new; \
	  status=$$?; cat $@.new; mv $@.new $@; exit $$status

$(BUILD)/own/four_state.txt: $(BUILD)/finish/done scripts/four_state_tb.v scripts/four_state.sh
	@mkdir -p $(@D)
	$(PIN) scripts/four_state.sh $(FINAL).v $(BUILD)/own/four_state > $@.new; status=$$?; cat $@.new; mv $@.new $@; \
	  exit $$status

own-checks: finish
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -k $(BUILD)/own/$$check.txt; then echo "OWN $$check PASS"; \
	  elif grep -q "^$$check " signoff/pending; then echo "OWN $$check OPEN (listed in signoff/pending)"; \
	  else echo "OWN $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# Every stage to GDS for both revisions, sign-off of each in both modes and the project's own checks
# Revision B is the ECO of revision A's final database. With make -j2 and ECO_CPUS set apart from FLOW_CPUS, the
# ECO and revision B's checks run beside revision A's checks and sign-off. Each half writes its status, so that
# a failing half does not stop the other, and signoff fails if either failed.
signoff-a: finish
	@status=0; $(MAKE) --no-print-directory own-checks || status=1; \
	$(SIGNOFF) -D build=$(BUILD) --out $(BUILD)/signoff $(SIGNOFF_FLAGS) || status=1; \
	echo $$status > $(BUILD)/signoff_status.txt

signoff-b: finish
	@status=0; $(MAKE) --no-print-directory own-checks-revb CPUS=$(ECO_CPUS) || status=1; \
	$(SIGNOFF_REVB) -D build=$(BUILD) -D eco_build=$(ECO_BUILD) --out $(ECO_BUILD)/signoff $(SIGNOFF_FLAGS) || status=1; \
	echo $$status > $(ECO_BUILD)/signoff_status.txt

signoff: signoff-a signoff-b
	@echo "Revision A: $$(cat $(BUILD)/signoff_status.txt), revision B: $$(cat $(ECO_BUILD)/signoff_status.txt) (0 is no failure)"; \
	test "$$(cat $(BUILD)/signoff_status.txt)" = 0 && test "$$(cat $(ECO_BUILD)/signoff_status.txt)" = 0

# Hand-off views: GDS, LEF, Liberty for each corner in a session of its own, netlist, SPEF and SDC
# One folder for each revision, revision B's with its own constraints
define write_views
	@mkdir -p $(2)
	cp $(1).gds $(1).v $(1).spef $(1)_slow.spef $(1)_fast.spef $(2)/
	for corner in $(CORNERS); do \
	  CORNER=$$corner FINAL=$(1) VIEWS=$(2) SDC_PREFIX=$(3) $(OPENROAD) scripts/write_views.tcl \
	    > $(2)/views_$$corner.log 2>&1 || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(MODES); do \
	  CORNER=typ MODE=$$mode SDC_ONLY=1 FINAL=$(1) VIEWS=$(2) SDC_PREFIX=$(3) $(OPENROAD) scripts/write_views.tcl \
	    > $(2)/views_$$mode.log 2>&1 || { tail -20 $(2)/views_$$mode.log; exit 1; }; \
	done
	@ls -l $(2)
endef
VIEWS := $(BUILD)/views
views: finish eco
	$(call write_views,$(FINAL),$(VIEWS),constraints/fdb_)
	$(call write_views,$(ECO_FINAL),$(ECO_BUILD)/views,constraints/fdb_revb_)

# MD5 of every stage's output and of both revisions' GDS, netlist and SPEF, which identify a build
md5:
	@mkdir -p $(BUILD)
	scripts/stage_md5.sh $(BUILD) $(ECO_BUILD) > $(BUILD)/md5.txt; status=$$?; cat $(BUILD)/md5.txt; exit $$status

# Metal density of both revisions' GDS by the kit's density deck, a measurement outside sign-off
DENSITY_THREADS ?= 4
# Each revision takes about an hour; density-a can run while the ECO does.
density: density-a density-b
density-a:
	@mkdir -p $(BUILD)/density
	$(PIN) $(PYTHON) scripts/density.py $(FINAL).gds $(DESIGN) $(BUILD)/density $(DENSITY_THREADS) \
	  > $(BUILD)/density/density.txt; status=$$?; cat $(BUILD)/density/density.txt; exit $$status
density-b:
	@mkdir -p $(ECO_BUILD)/density
	$(PIN) $(PYTHON) scripts/density.py $(ECO_FINAL).gds $(DESIGN) $(ECO_BUILD)/density $(DENSITY_THREADS) \
	  > $(ECO_BUILD)/density/density.txt; status=$$?; cat $(ECO_BUILD)/density/density.txt; exit $$status

# Excerpts of both revisions' sign-off timing reports into runs/timing_excerpts.rst, after make signoff
EXCERPTS_RUN ?= $(notdir $(abspath $(BUILD)/..))
excerpts:
	python3 scripts/timing_excerpts.py --run $(EXCERPTS_RUN) --out runs/timing_excerpts.rst \
	  --rev A $(BUILD)/signoff 1.2 $(FUNC_SDC) --rev B $(ECO_BUILD)/signoff 0.8 $(REVB_FUNC_SDC)

# Revision B ECO on revision A's final database
# The stage reads $(BUILD)/finish without building it, so that it can start from a finished build of another
# folder: run make finish first. Its stamp holds the finish stage's, so a new final database runs it again.
ECO_BUILD       ?= $(BUILD)_revb
REVB_FUNC_SDC   := constraints/fdb_revb_func.sdc
REVB_SHIFT_SDC  := constraints/fdb_revb_shift.sdc
ECO_ROUNDS      ?= 4
ECO_SLEW_MARGIN ?= 5
ECO_ROUTE_ITERATIONS ?= 24
ECO_CONGESTION_ITERATIONS ?= 10
ECO_FINAL       := $(ECO_BUILD)/eco/$(DESIGN)_revb_final
export ECO_ROUNDS ECO_SLEW_MARGIN ECO_CONGESTION_ITERATIONS ECO_ROUTE_ITERATIONS
ECO_VARS := SIGNAL_LAYERS CLOCK_TRUNK_LAYERS ROUTE_LAYER_ADJUSTMENTS HOLD_MARGIN FILL_CELLS ECO_ROUNDS ECO_SLEW_MARGIN \
  ECO_CONGESTION_ITERATIONS ECO_ROUTE_ITERATIONS
$(eval $(call stage_inputs,eco,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/slew_drivers.tcl $(FLOW_DIR)/eco_timing.tcl $(FLOW_DIR)/extract.tcl scripts/spef_opens.py \
  scripts/stream_gds.py $(TCL_COMMON) $(REVB_FUNC_SDC) $(REVB_SHIFT_SDC) $(FUNC_SDC) constraints/fdb_shift.sdc \
  $(BUILD)/finish/done,,$(ECO_VARS),$(ECO_BUILD)))
$(ECO_BUILD)/eco/done: $(ECO_BUILD)/eco/inputs.sha
	@test -f $(FINAL).odb || { echo "$(FINAL).odb is missing: run make finish first"; exit 1; }
	$(call run_stage,eco,FUNC_SDC=$(REVB_FUNC_SDC) $(OPENROAD) $(FLOW_DIR)/eco.tcl,$(ECO_BUILD))
	$(PIN) $(PYTHON) scripts/stream_gds.py $(ECO_FINAL).def $(ECO_FINAL).gds $(ECO_BUILD)/eco/run > $(ECO_BUILD)/eco/gds.log 2>&1 \
	  || { rm -f $(ECO_BUILD)/eco/done; tail -20 $(ECO_BUILD)/eco/gds.log; exit 1; }
	@grep '^FLOW' $(ECO_BUILD)/eco/gds.log

eco: $(ECO_BUILD)/eco/done

# Revision B's own checks on the ECO's layout
# The same scripts as revision A's, with revision B's constraints, and the share of cells that the ECO moved.
REVB_OWN        := $(ECO_BUILD)/own
REVB_OWN_CHECKS := clock_tree hold_buffers utilization scan_shift four_state eco_moved
$(REVB_OWN)/clock_tree.txt: $(ECO_BUILD)/eco/done scripts/clock_tree.tcl scripts/clock_tree.py
	@mkdir -p $(@D)
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  MODE=$$mode CORNER=$$corner FINAL=$(ECO_FINAL) SDC_PREFIX=constraints/fdb_revb_ OUT=$(@D)/clock_$${mode}_$${corner}.tsv \
	    $(OPENROAD) scripts/clock_tree.tcl > $(@D)/clock_$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 $(@D)/clock_$${mode}_$${corner}.log; exit 1; }; \
	done; done
	python3 scripts/clock_tree.py $(@D)/clock_*.tsv > $@.new; status=$$?; cat $@.new; mv $@.new $@; exit $$status

$(REVB_OWN)/hold_buffers.txt $(REVB_OWN)/utilization.txt: $(REVB_OWN)/%.txt: $(ECO_BUILD)/eco/done scripts/layout_figures.py
	@mkdir -p $(@D)
	$(PIN) openroad -python -exit scripts/layout_figures.py $(ECO_FINAL).odb $* > $@.new; status=$$?; cat $@.new; \
	  mv $@.new $@; exit $$status

$(REVB_OWN)/scan_shift.txt: $(ECO_BUILD)/eco/done scripts/scan_shift.py scripts/scan_shift_tb.sv scripts/clock_gate_model.v
	@mkdir -p $(@D)
	$(PIN) python3 scripts/scan_shift.py $(ECO_FINAL).v $(BUILD)/scan/chains.txt $(@D)/scan_shift > $@.new; \
	  status=$$?; cat $@.new; mv $@.new $@; exit $$status

$(REVB_OWN)/four_state.txt: $(ECO_BUILD)/eco/done scripts/four_state_tb.v scripts/four_state.sh
	@mkdir -p $(@D)
	$(PIN) scripts/four_state.sh $(ECO_FINAL).v $(@D)/four_state > $@.new; status=$$?; cat $@.new; mv $@.new $@; \
	  exit $$status

$(REVB_OWN)/eco_moved.txt: $(ECO_BUILD)/eco/done scripts/eco_moved.py
	@mkdir -p $(@D)
	$(PIN) openroad -python -exit scripts/eco_moved.py $(FINAL).odb $(ECO_FINAL).odb > $@.new; status=$$?; cat $@.new; \
	  mv $@.new $@; exit $$status

own-checks-revb: eco
	@failed=0; \
	for check in $(REVB_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -k $(REVB_OWN)/$$check.txt; then echo "OWN revb $$check PASS"; \
	  elif grep -q "^revb:$$check " signoff/pending; then echo "OWN revb $$check OPEN (listed in signoff/pending)"; \
	  else echo "OWN revb $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# The moved-cell check on a database against itself, then on a copy with 4% of its cells moved, which must fail
check-eco-moved-test: $(BUILD)/place/done
	$(PIN) openroad -python -exit scripts/eco_moved.py --test $(BUILD)/place/$(DESIGN)_placed.odb

# Sign-off's early checks on the placed database
early: $(BUILD)/place/done
	$(SIGNOFF) --early $(BUILD)/place/$(DESIGN)_placed.odb --out $(BUILD)/early

# Floorplan and scan targets on the placed database
$(BUILD)/place/floorplan.json: $(BUILD)/place/done scripts/check_floorplan.py
	$(PIN) openroad -python -exit scripts/check_floorplan.py dump $(BUILD)/place/$(DESIGN)_placed.odb $@

check-floorplan: $(BUILD)/place/floorplan.json
	python3 scripts/check_floorplan.py check $<

# The same check on deliberately damaged copies, each of which must fail
check-floorplan-test: $(BUILD)/place/floorplan.json
	python3 scripts/check_floorplan.py test $< tests/cases/floorplan_damage.json

# The flow's own checks on bad inputs, each of which must stop the flow
check-flow-test: $(BUILD)/place/done
	@mkdir -p $(BUILD)/flow-test
	STAGE_DIR=$(BUILD)/flow-test $(OPENROAD) tests/cases/flow_checks.tcl

# The routed repair's open-net finder on a hand-written SPEF, then on a copy whose open net is joined, which
# must fail its test
check-spef-opens-test:
	@mkdir -p $(BUILD)
	python3 scripts/spef_opens.py --test tests/cases/spef_opens.spef
	sed 's/^3 \*2:5 \*7:B 10$$/3 *2:1 *7:B 10/' tests/cases/spef_opens.spef > $(BUILD)/spef_opens_joined.spef
	@if python3 scripts/spef_opens.py --test $(BUILD)/spef_opens_joined.spef; then \
	  echo "the joined copy passed, and must not"; exit 1; else echo "the joined copy fails, as it must"; fi

# Testbench and mutants through sign-off
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-mutants

# Every run of the bench on each seed of REGRESS_SEEDS, one simulation a core of REGRESS_CPUS, outside CI
# The table of results goes to build/regress/summary.txt, and any failing seed fails the target.
REGRESS_CPUS  ?= 0-3
REGRESS_SEEDS ?= 1-20
regress:
	python3 scripts/regress.py --cpus $(REGRESS_CPUS) --seeds $(REGRESS_SEEDS) --out build/regress

# Formal runs on the pending queue's surviving mutants, outside CI (formal/)
# A miter of the unit against each mutant, and an induction with a check from reset for mutant 16. A stuck
# mutant that a short trace reaches is the bad input of both, and the target fails unless they find it.
formal-mutants:
	PIN="$(PIN)" formal/mutants.sh build/formal

# Pre-layout timing with the hierarchy kept, worst arrival by endpoint family
PRELAYOUT := $(BUILD)/prelayout
prelayout:
	@mkdir -p $(PRELAYOUT)
	OUT=$(PRELAYOUT) $(YOSYS) -l $(PRELAYOUT)/yosys.log -c scripts/prelayout_synth.tcl
	OUT=$(PRELAYOUT) $(PIN) sta -no_init -exit scripts/prelayout_timing.tcl > $(PRELAYOUT)/sta.log 2>&1 \
	  || { tail -20 $(PRELAYOUT)/sta.log; exit 1; }
	python3 scripts/prelayout_families.py $(PRELAYOUT)/endpoints.rpt | tee $(PRELAYOUT)/families.txt

# Continuous integration
CI_STEPS := bench mutants check-spef-opens-test place check-floorplan check-floorplan-test check-eco-moved-test early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "CI $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

FORCE:
