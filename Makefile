BUILD ?= build
NUM_CORES ?= 6
FLOW_WORK = $(abspath $(BUILD))/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/eureka_demod/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts route final clock-trial check-floorplan layout-picture final-picture cell-counts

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

# HAND-OFF VIEWS
# Each timing view is written in a session of its own, because with both corners
# loaded the fast view takes the slow corner's clock-to-output.
VIEWS = $(BUILD)/views
.PHONY: views
views: final
	mkdir -p $(VIEWS)
	$(ORFS) do-generate_abstract CORNERS=fast
	$(ORFS) do-generate_abstract CORNERS=slow
	cp $(RESULTS)/6_final.gds $(VIEWS)/eureka_demod.gds
	cp $(RESULTS)/eureka_demod.lef $(VIEWS)/eureka_demod.lef
	cp $(RESULTS)/eureka_demod_slow.lib $(RESULTS)/eureka_demod_fast.lib $(VIEWS)/
	cp $(RESULTS)/6_final.v $(VIEWS)/eureka_demod.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/eureka_demod.spef
	for mode in func shift capture; do \
	  DATABASE=$(RESULTS)/6_final.odb SDC=constraints/$$mode.sdc OUTPUT=$(VIEWS)/eureka_demod_$$mode.sdc \
	    $(OPENROAD) scripts/write_view_sdc.tcl > $(VIEWS)/write_$$mode.log || exit 1; \
	done
	DATABASE=$(RESULTS)/6_final.odb PINS=$(VIEWS)/eureka_demod_pins.csv $(OPENROAD) scripts/write_pin_order.tcl
	for part in slow fast netlist; do \
	  PART=$$part VIEWS=$(VIEWS) $(OPENROAD) scripts/read_back_views.tcl > $(VIEWS)/read_back_$$part.log || exit 1; \
	done
	$(PYTHON_EXE) scripts/read_back_gds.py $(VIEWS)/eureka_demod.gds > $(VIEWS)/read_back_gds.log
	grep -h "^LEF:\|^Liberty\|^Netlist:\|^GDS:" $(VIEWS)/read_back_*.log

# SIGN-OFF
# The flow and the views are built first. The sign-off run and the own checks
# then run side by side, since the own checks are single-threaded and the
# long-packet run alone takes a quarter of an hour.
.PHONY: signoff own-checks
signoff:
	mkdir -p $(BUILD)
	echo "start $$(date +%s)" > $(BUILD)/stage_stamps.txt
	$(MAKE) --no-print-directory views NUM_CORES=$(NUM_CORES)
	echo "flow_and_views $$(date +%s)" >> $(BUILD)/stage_stamps.txt
	status=0; \
	RESULTS=$(RESULTS) BUILD=$(BUILD) bash scripts/own_checks.sh > $(BUILD)/own_checks.log 2>&1 & \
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
	bash scripts/worst_paths.sh $(RESULTS)/6_final.odb $(BUILD)/worst_paths/spef $(BUILD)/worst_paths || status=1; \
	echo "worst_paths $$(date +%s)" >> $(BUILD)/stage_stamps.txt; \
	BUILD=$(BUILD) bash scripts/stage_times.sh > $(BUILD)/stage_times.txt || status=1; \
	cat $(BUILD)/stage_times.txt; \
	exit $$status

own-checks:
	RESULTS=$(RESULTS) BUILD=$(BUILD) bash scripts/own_checks.sh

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

# The same picture of the final database, for the README.
final-picture:
	DATABASE=$(RESULTS)/6_final.odb BOXES=$(BUILD)/final_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final_boxes.txt runs/final.png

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
long-packet:
	BUILD_DIR=$(BUILD)/long_packet bash scripts/run_long_packet.sh

clock-report:
	BUILD_DIR=$(BUILD)/clock_report bash scripts/clock_report.sh $(RESULTS)/4_cts.odb

four-state:
	bash scripts/run_four_state_sim.sh $(RESULTS)/1_2_yosys.v

scan-shift:
	PLACED_DB=$(RESULTS)/3_place.odb bash scripts/run_scan_shift_sim.sh

# What changed for chip integration against another build's views
# (make compare-views OLD_VIEWS=folder of an earlier release's views).
compare-views:
	test -n "$(OLD_VIEWS)" || { echo "compare-views: set OLD_VIEWS"; exit 1; }
	python3 scripts/compare_views.py $(OLD_VIEWS) $(VIEWS)
