# nagoya_jd build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT ?= build/flow
export FLOW_OUT
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_FILES

export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_OUT)
RESULTS = $(FLOW_OUT)/results/sky130hd/nagoya_jd/base
OPENROAD = openroad -threads 8 -no_init -exit
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS = $(foreach m,$(SRAMS),$(FLOW_OUT)/views/$(m).lef $(FLOW_OUT)/views/$(m)_TT_1p8V_25C.lib)

.PHONY: views synth floorplan place picture check-floorplan check-floorplan-fault check-placement-faults ci signoff clean
.DELETE_ON_ERROR:

# SRAM views
# Add a gate area to every macro input, so that antenna repair protects nets into the SRAMs.
$(FLOW_OUT)/views/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Drop the 0.04 ns pin slew limit, which stops repair_design at the slow corner; the SDC sets its own.
$(FLOW_OUT)/views/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04;/d' $< > $@

views: $(VIEWS)

# Synthesis
synth: $(FLOW_OUT)/synth/unit_cells.txt

$(RESULTS)/1_2_yosys.v: $(VIEWS) $(VERILOG_FILES) flow/config.mk
	@echo "== synthesis"
	$(ORFS) synth

$(FLOW_OUT)/synth/unit_cells.txt: $(RESULTS)/1_2_yosys.v scripts/unit_cells.py
	mkdir -p $(@D)
	python3 scripts/unit_cells.py $(FLOW_OUT)/reports/sky130hd/nagoya_jd/base/synth_stat.txt > $@
	cat $@

# Floorplan and power grid
# Each stage writes its database and log under $(FLOW_OUT), and the next restarts from it.
floorplan: $(FLOW_OUT)/2_2_pdn.odb

$(FLOW_OUT)/synchronizer_flops.txt: $(FLOW_OUT)/synth/unit_cells.txt flow/synchronizers.tcl flow/libraries.tcl
	@echo "== synchronizer flops"
	$(OPENROAD) flow/synchronizers.tcl 2>&1 | tee $(FLOW_OUT)/synchronizers.log

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/synchronizer_flops.txt flow/floorplan.tcl flow/libraries.tcl
	@echo "== floorplan"
	mkdir -p $(FLOW_OUT)/reports
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_OUT)/2_1_floorplan.log
	test -f $@

$(FLOW_OUT)/2_2_pdn.odb: $(FLOW_OUT)/2_1_floorplan.odb flow/pdn.tcl
	@echo "== power grid"
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_OUT)/2_2_pdn.log
	test -f $@

# Placement and its checks
place: $(FLOW_OUT)/reports/checks.txt $(FLOW_OUT)/reports/3_2_place_timing.txt

$(FLOW_OUT)/3_1_global_place.odb: $(FLOW_OUT)/2_2_pdn.odb flow/global_place.tcl flow/capture_placement.tcl flow/parasitics.tcl
	@echo "== global placement"
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_OUT)/3_1_global_place.log
	test -f $@

$(FLOW_OUT)/3_2_place.odb: $(FLOW_OUT)/3_1_global_place.odb flow/place.tcl flow/scan_chains.tcl flow/fanout.tcl flow/parasitics.tcl
	@echo "== scan chains, repair and detailed placement"
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_OUT)/3_2_place.log
	test -f $@

$(FLOW_OUT)/reports/checks.txt: $(FLOW_OUT)/3_2_place.odb flow/checks.tcl constraints/func.sdc
	@echo "== placement checks"
	$(OPENROAD) flow/checks.tcl > $(FLOW_OUT)/checks.log 2>&1 || (cat $(FLOW_OUT)/checks.log; exit 1)
	sed -n '/== constraints begin/,/== constraints end/p' $(FLOW_OUT)/checks.log > $(FLOW_OUT)/constraints.log
	! grep -E 'WARNING STA|ERROR STA|matches nothing|not found' $(FLOW_OUT)/constraints.log
	cp $(FLOW_OUT)/checks.log $@

$(FLOW_OUT)/reports/3_2_place_timing.txt: $(FLOW_OUT)/3_2_place.odb flow/timing.tcl constraints/func.sdc
	@echo "== placed timing"
	STAGE_DB=3_2_place.odb $(OPENROAD) flow/timing.tcl 2>&1 | tee $(FLOW_OUT)/3_2_place_timing.log
	test -f $@

# Layout picture of the placed design
picture: $(FLOW_OUT)/3_2_place.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd design=$(FLOW_OUT)/3_2_place.def -rd out=doc/layout_placed.png \
	  -rd lefs="$(abspath $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach m,$(SRAMS),$(FLOW_OUT)/views/$(m).lef))"

# Floorplan and scan check, and its demonstration on a database with u_band0 turned to R90
check-floorplan: $(FLOW_OUT)/reports/checks.txt
	@echo "== floorplan check"
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_OUT)/check_floorplan.log

check-floorplan-fault: $(FLOW_OUT)/3_2_place.odb
	@echo "== floorplan check on a rotated SRAM, which must fail"
	$(OPENROAD) scripts/rotate_sram.tcl
	if CHECK_DB=$(FLOW_OUT)/fault_rotated.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_OUT)/check_floorplan_fault.log 2>&1; then \
	  echo "floorplan check passed a rotated SRAM"; exit 1; fi
	grep "FAIL  u_engine/u_band0/u_macro in R90" $(FLOW_OUT)/check_floorplan_fault.log
	@echo "floorplan check failed on the rotated SRAM, as it must"

# CI: sources, bench, flow through placement, early sign-off and the floorplan check
ci:
	@echo "== sign-off: lock, design, bench, coverage, mutants"
	signoff run signoff/nagoya_jd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8
	$(MAKE) place
	@echo "== sign-off: early, on the placed database"
	signoff run signoff/nagoya_jd.toml --early $(FLOW_OUT)/3_2_place.odb --out build/signoff/ci_early -j 8
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault

# Full flow and sign-off
# The layout is rebuilt to GDS with its hand-off views, then the whole sign-off, the clock report and the
# block's own checks run. Each runs even when one before it failed, and the target fails if any did.
signoff: final handoff
	@echo "== sign-off"
	status=0; \
	signoff run signoff/nagoya_jd.toml -j 8 || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) check-own SCAN_DB=$(FLOW_OUT)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_OUT)

# Placement checks on four planted faults, each of which must fail them
check-placement-faults: $(FLOW_OUT)/3_2_place.odb
	@echo "== placement checks on planted faults, each of which must fail"
	$(OPENROAD) scripts/plant_faults.tcl
	sed 's/^set_output_delay .* \[get_ports {scan_out\[6\]}\]$$//' constraints/func.sdc > $(FLOW_OUT)/fault_unconstrained.sdc
	sed 's/^set_false_path -hold -from \[get_ports hresetn\]$$/set_false_path -hold -from [get_ports hreset_n]/' constraints/func.sdc > $(FLOW_OUT)/fault_unmatched.sdc
	! CHECK_SDC=$(FLOW_OUT)/fault_unconstrained.sdc $(OPENROAD) flow/checks.tcl > $(FLOW_OUT)/fault_unconstrained.log 2>&1
	grep "check_setup: .*unconstrained endpoint" $(FLOW_OUT)/fault_unconstrained.log
	CHECK_SDC=$(FLOW_OUT)/fault_unmatched.sdc $(OPENROAD) flow/checks.tcl > $(FLOW_OUT)/fault_unmatched.log 2>&1 || true
	sed -n '/== constraints begin/,/== constraints end/p' $(FLOW_OUT)/fault_unmatched.log | grep -E 'WARNING STA|ERROR STA|not found'
	! CHECK_DB=$(FLOW_OUT)/fault_macro.odb $(OPENROAD) flow/checks.tcl > $(FLOW_OUT)/fault_macro.log 2>&1
	grep "u_engine/u_band1/u_macro overlaps" $(FLOW_OUT)/fault_macro.log
	! CHECK_DB=$(FLOW_OUT)/fault_supply.odb $(OPENROAD) flow/checks.tcl > $(FLOW_OUT)/fault_supply.log 2>&1
	grep "1 supply pins on no net" $(FLOW_OUT)/fault_supply.log
	@echo "placement checks failed on every planted fault, as they must"

# Own checks
.PHONY: check-clock-stop check-clock-stop-netlist check-clock-stop-netlist-fault check-four-state \
  check-cholesky-latency check-own check-own-faults
CHECK_OUT ?= build/checks

check-clock-stop:
	tests/clock_stop/run.sh

# Clock stop check on the final netlist, with the own flop and clock gate models ahead of the kit's cells
# The final stage writes the netlist together with its database.
$(FLOW_OUT)/6_final.v: $(FLOW_OUT)/6_final.odb

check-clock-stop-netlist: $(FLOW_OUT)/6_final.v
	DESIGN_FILES=$(FLOW_OUT)/6_final.v PROBES=tests/clock_stop/probes_netlist.svh tests/clock_stop/run.sh \
	  2>&1 | tee $(FLOW_OUT)/clock_stop.log

# Expect one soft word wrong, where the netlist check must fail on its verdict
check-clock-stop-netlist-fault: $(FLOW_OUT)/6_final.v
	if FAULT=corrupt_word DESIGN_FILES=$(FLOW_OUT)/6_final.v PROBES=tests/clock_stop/probes_netlist.svh \
	  tests/clock_stop/run.sh; then echo "clock stop check passed a corrupted word on the netlist"; exit 1; fi
	grep "^FAIL clock_stop: [0-9]* errors" $(CHECK_OUT)/clock_stop_netlist_corrupt_word/run.log
	@echo "clock stop check failed on the netlist with a corrupted word, as it must"

check-four-state:
	tests/four_state/run.sh

check-cholesky-latency:
	tests/cholesky_latency/run.sh

check-own: check-scan-shift check-clock-stop-netlist
	scripts/run_own_checks.sh

check-own-faults:
	scripts/run_own_checks.sh --faults

# Scan shift through every chain, on the placed database unless SCAN_DB names another
.PHONY: check-scan-shift check-scan-shift-fault
SCAN_DB ?= $(FLOW_OUT)/3_2_place.odb

check-scan-shift:
	SCAN_DB=$(SCAN_DB) tests/scan_shift/run.sh 2>&1 | tee $(FLOW_OUT)/scan_shift.log

# Break one chain in a copy of the netlist, each way, where the check must fail
check-scan-shift-fault:
	for fault in tied_scd swapped_links; do \
	  if FAULT=$$fault SCAN_DB=$(SCAN_DB) tests/scan_shift/run.sh; then echo "scan shift passed a broken chain ($$fault)"; exit 1; fi; \
	  grep "^FAIL scan_shift: [0-9]* errors" build/checks/scan_shift/fault_$$fault/sim.log || exit 1; \
	done
	@echo "scan shift failed on both broken chains, as it must"

# Clock tree, routing, final and ECO stages
include flow/backend.mk
