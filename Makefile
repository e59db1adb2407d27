BUILD ?= build
NUM_CORES ?= 6
FLOW_WORK = $(abspath $(BUILD))/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/eureka_demod/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts route final clock-trial check-floorplan layout-picture eco-picture cell-counts

# FLOW
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Through global placement, then held to the constraints of every mode.
place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	RESULTS=$(RESULTS) bash scripts/check_flow.sh

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# RELEASE 1.1 ECO
# The counter-clearing snapshot goes into release 1.0's routed database as a
# functional patch. eco/ holds the RTL and bench changes, applied here to a
# copy of rtl/ and tb/. Files are rewritten only where their content changes,
# so that the flow's own date checks redo only what a change reaches.
ECO_SRC = $(BUILD)/eco/src
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/eureka_demod/eco
ECO_VERILOG = $(addprefix $(abspath $(ECO_SRC))/, \
  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
ECO = $(ORFS) FLOW_VARIANT=eco
STDCELL_SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: eco-src eco-synth eco eco-frozen

eco-src:
	rm -rf $(BUILD)/eco/patched
	mkdir -p $(BUILD)/eco/patched $(ECO_SRC)
	cp -r rtl tb $(BUILD)/eco/patched/
	for patch in eco/*.patch; do patch -s -p1 -d $(BUILD)/eco/patched < $$patch || exit 1; done
	rsync -rc --delete $(BUILD)/eco/patched/ $(ECO_SRC)/

eco-synth: eco-src
	$(ECO) VERILOG_FILES="$(ECO_VERILOG)" $(ECO_RESULTS)/1_2_yosys.v

# Registers whose next state changed get their new cones, built from routed
# nets of equal function where those exist; the rest of the database stays.
# The stage is redone when the content of its inputs changes: release 1.0's
# inputs (the base stamp), the patches, the ECO scripts, the flow settings and
# the resynthesised netlist.
ECO_INPUTS = $(RESULTS)/base_inputs.sha256 eco/rtl.patch flow/eco_cones.py flow/eco_patch.tcl flow/config.mk \
  $(ECO_RESULTS)/1_2_yosys.v
eco: eco-synth
	test -f $(RESULTS)/base_inputs.sha256 || { echo "eco: no base built (make base)"; exit 1; }
	sha256sum $(ECO_INPUTS) | sed 's|  .*/|  |' > $(ECO_RESULTS)/eco_inputs.new
	if [ -f $(ECO_RESULTS)/6_final.odb ] && cmp -s $(ECO_RESULTS)/eco_inputs.new $(ECO_RESULTS)/eco_inputs.sha256; then \
	  echo "eco: built from these inputs already"; \
	else \
	  rm -f $(ECO_RESULTS)/eco_inputs.sha256 $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/eco_removed.txt && \
	  python3 flow/eco_cones.py --liberty $(STDCELL_SLOW_LIB) $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	    $(RESULTS)/6_final.v $(ECO_RESULTS)/eco_edits.tcl $(ECO_RESULTS)/eco_cones.rpt && \
	  $(ECO) EUREKA_BASE_DIR=$(RESULTS) EUREKA_EDITS=$(ECO_RESULTS)/eco_edits.tcl \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=6_0_eco_patch run && \
	  test -f $(ECO_RESULTS)/6_1_fill.odb && \
	  $(ECO) do-6_report do-gds && \
	  mv $(ECO_RESULTS)/eco_inputs.new $(ECO_RESULTS)/eco_inputs.sha256 || exit 1; \
	fi
	cat $(ECO_RESULTS)/eco_cones.rpt $(ECO_RESULTS)/eco_patch.rpt | grep -v "^  u_"
	python3 flow/eco_changes.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def > $(ECO_RESULTS)/eco_changes.rpt
	cat $(ECO_RESULTS)/eco_changes.rpt
	python3 flow/eco_frozen.py $(ECO_RESULTS)/eco_removed.txt $(ECO_RESULTS)/eco_edits.tcl $(ECO_RESULTS)/frozen.toml
	cmp $(ECO_RESULTS)/frozen.toml eco/frozen.toml || \
	  { echo "eco: the committed [frozen] exceptions differ from this ECO's (make eco-frozen writes them)"; exit 1; }

# The [frozen] exceptions that sign-off reads, from the last ECO stage.
eco-frozen:
	python3 flow/eco_frozen.py $(ECO_RESULTS)/eco_removed.txt $(ECO_RESULTS)/eco_edits.tcl eco/frozen.toml

# RELEASE 1.0 LAYOUT
# Release 1.1 starts from release 1.0's routed database, built from the same
# files as commit f64a18e. eco/base_inputs.sha256 holds their checksums at that
# commit (make base-inputs), and a base whose stamp equals them is not rebuilt.
BASE_COMMIT = f64a18e
.PHONY: base base-inputs
base:
	sha256sum -c --quiet eco/base_inputs.sha256
	if [ -f $(RESULTS)/6_final.odb ] && cmp -s eco/base_inputs.sha256 $(RESULTS)/base_inputs.sha256; then \
	  echo "base: built from these inputs already"; \
	else \
	  rm -f $(RESULTS)/base_inputs.sha256; \
	  $(ORFS) finish && cp eco/base_inputs.sha256 $(RESULTS)/base_inputs.sha256; \
	fi

base-inputs:
	for file in design.json $$(git ls-tree --name-only $(BASE_COMMIT) rtl/ constraints/ | grep '\.s[dv]c*$$') \
	    flow/config.mk $$(git ls-tree --name-only $(BASE_COMMIT) flow/ | grep '\.tcl$$' | grep -v 'eco\|clock_trial'); do \
	  printf "%s  %s\n" "$$(git show $(BASE_COMMIT):$$file | sha256sum | cut -d' ' -f1)" "$$file"; \
	done > eco/base_inputs.sha256

# HAND-OFF VIEWS
# Each timing view is written in a session of its own, because with both corners
# loaded the fast view takes the slow corner's clock-to-output. Release 1.1's
# views come from the ECO database.
VIEWS = $(BUILD)/views
VIEW_VARIANT ?= eco
VIEW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/eureka_demod/$(VIEW_VARIANT)
.PHONY: views
views:
	mkdir -p $(VIEWS)
	test -f $(VIEW_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) do-generate_abstract CORNERS=fast
	$(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) do-generate_abstract CORNERS=slow
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/eureka_demod.gds
	cp $(VIEW_RESULTS)/eureka_demod.lef $(VIEWS)/eureka_demod.lef
	cp $(VIEW_RESULTS)/eureka_demod_slow.lib $(VIEW_RESULTS)/eureka_demod_fast.lib $(VIEWS)/
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/eureka_demod.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/eureka_demod.spef
	for mode in func shift capture; do \
	  DATABASE=$(VIEW_RESULTS)/6_final.odb SDC=constraints/$$mode.sdc OUTPUT=$(VIEWS)/eureka_demod_$$mode.sdc \
	    $(OPENROAD) scripts/write_view_sdc.tcl > $(VIEWS)/write_$$mode.log || exit 1; \
	done
	DATABASE=$(VIEW_RESULTS)/6_final.odb PINS=$(VIEWS)/eureka_demod_pins.csv $(OPENROAD) scripts/write_pin_order.tcl
	for part in slow fast netlist; do \
	  PART=$$part VIEWS=$(VIEWS) $(OPENROAD) scripts/read_back_views.tcl > $(VIEWS)/read_back_$$part.log || exit 1; \
	done
	$(PYTHON_EXE) scripts/read_back_gds.py $(VIEWS)/eureka_demod.gds > $(VIEWS)/read_back_gds.log
	grep -h "^LEF:\|^Liberty\|^Netlist:\|^GDS:" $(VIEWS)/read_back_*.log

# SIGN-OFF
# Release 1.0's layout, the ECO and the views are built in turn. The sign-off
# run and the own checks then run side by side, since the own checks are
# single-threaded and the long-packet run alone takes a quarter of an hour.
.PHONY: signoff own-checks
signoff:
	mkdir -p $(BUILD)
	echo "start $$(date +%s)" > $(BUILD)/stage_stamps.txt
	$(MAKE) --no-print-directory base NUM_CORES=$(NUM_CORES)
	echo "base $$(date +%s)" >> $(BUILD)/stage_stamps.txt
	$(MAKE) --no-print-directory eco NUM_CORES=$(NUM_CORES)
	echo "eco $$(date +%s)" >> $(BUILD)/stage_stamps.txt
	$(MAKE) --no-print-directory views NUM_CORES=$(NUM_CORES)
	echo "views $$(date +%s)" >> $(BUILD)/stage_stamps.txt
	status=0; \
	RESULTS=$(ECO_RESULTS) BUILD=$(BUILD) DESIGN_JSON=eco/design.json bash scripts/own_checks.sh > $(BUILD)/own_checks.log 2>&1 & \
	own_pid=$$!; \
	signoff run signoff/eureka_demod.toml -j $(NUM_CORES) --record || status=1; \
	echo "signoff_run $$(date +%s)" >> $(BUILD)/stage_stamps.txt; \
	wait $$own_pid || status=1; \
	cat $(BUILD)/own_checks.log; \
	echo "own_checks $$(date +%s)" >> $(BUILD)/stage_stamps.txt; \
	cp $(BUILD)/signoff/eureka_demod/parasitics/slow_1p08V_125C.spef $(VIEWS)/eureka_demod_slow.spef || status=1; \
	cp $(BUILD)/signoff/eureka_demod/parasitics/fast_1p32V_m40C.spef $(VIEWS)/eureka_demod_fast.spef || status=1; \
	mkdir -p $(BUILD)/worst_paths/spef; \
	ln -sf $(abspath $(VIEWS))/eureka_demod_slow.spef $(BUILD)/worst_paths/spef/slow.spef; \
	ln -sf $(abspath $(VIEWS))/eureka_demod_fast.spef $(BUILD)/worst_paths/spef/fast.spef; \
	bash scripts/worst_paths.sh $(ECO_RESULTS)/6_final.odb $(BUILD)/worst_paths/spef $(BUILD)/worst_paths || status=1; \
	echo "worst_paths $$(date +%s)" >> $(BUILD)/stage_stamps.txt; \
	BUILD=$(BUILD) bash scripts/stage_times.sh > $(BUILD)/stage_times.txt || status=1; \
	cat $(BUILD)/stage_times.txt; \
	exit $$status

own-checks:
	RESULTS=$(ECO_RESULTS) BUILD=$(BUILD) DESIGN_JSON=eco/design.json bash scripts/own_checks.sh

# PLACED DESIGN
clock-trial: place
	RESULTS=$(RESULTS) $(OPENROAD) flow/clock_trial.tcl

check-floorplan:
	RESULTS=$(RESULTS) bash scripts/check_floorplan.sh

# A small picture of the placed floorplan, coloured by unit, for the README.
# It is drawn with the KLayout Python module, which the flow's own Python has.
PYTHON_EXE ?= python3
layout-picture:
	DATABASE=$(RESULTS)/3_place.odb BOXES=$(BUILD)/placed_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/placed_boxes.txt runs/placed.png

# The same picture of release 1.1's final database, with the ECO's cells.
eco-picture:
	DATABASE=$(ECO_RESULTS)/6_final.odb BOXES=$(BUILD)/eco_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/eco_boxes.txt runs/eco.png

# Instances by kind in the synthesized netlist and the final database.
cell-counts:
	grep -o "^ *sg13g2_[a-z0-9_]*\|^ *RM_[A-Za-z0-9_]*" $(RESULTS)/1_2_yosys.v | sort | uniq -c
	DATABASE=$(RESULTS)/6_final.odb $(OPENROAD) scripts/cell_counts.tcl

# OWN CHECKS
.PHONY: controller-sim long-packet four-state scan-shift clock-report
controller-sim:
	bash scripts/run_clock_controller_sim.sh

# The bench's drift run simulates about 11 ms, so it stays out of the sign-off
# bench list, whose runs every mutant repeats.
long-packet: eco-src
	BUILD_DIR=$(BUILD)/long_packet DESIGN_JSON=eco/design.json bash scripts/run_long_packet.sh

clock-report:
	BUILD_DIR=$(BUILD)/clock_report bash scripts/clock_report.sh $(RESULTS)/4_cts.odb

four-state:
	bash scripts/run_four_state_sim.sh $(RESULTS)/1_2_yosys.v

scan-shift:
	PLACED_DB=$(RESULTS)/3_place.odb bash scripts/run_scan_shift_sim.sh

# What changed for chip integration against another build's views
# (make compare-views OLD_VIEWS=folder of release 1.0's views).
compare-views:
	test -n "$(OLD_VIEWS)" || { echo "compare-views: set OLD_VIEWS"; exit 1; }
	python3 scripts/compare_views.py $(OLD_VIEWS) $(VIEWS)
