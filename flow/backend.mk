# Clock tree, routing, final stages and hand-off views
# Included by the main Makefile. Each stage restarts from its input database when that or its script
# changes, and writes its log beside the database.

FLOW_OUT ?= build/flow
BACKEND_OPENROAD = openroad -threads 8 -no_init -exit
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
CORNER_NAMES = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_LEFS = $(FLOW_OUT)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(FLOW_OUT)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
FINAL_FILES = $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.v \
              $(foreach c,$(CORNER_NAMES),$(FLOW_OUT)/6_final_$(c).spef) $(FLOW_OUT)/views/nagoya_jd.lef
VIEW_MODES = func shift
REPORT_CORNERS = ss_100C_1v60 ff_n40C_1v95
NETLISTS = $(FLOW_OUT)/views/nagoya_jd.v $(FLOW_OUT)/views/nagoya_jd_pg.v
BOUNDARY_SDCS = $(foreach m,$(VIEW_MODES),$(FLOW_OUT)/views/nagoya_jd_$(m).sdc)
TIMING_REPORTS = $(foreach m,$(VIEW_MODES),$(foreach c,$(REPORT_CORNERS),$(FLOW_OUT)/views/timing/$(m)_$(c)/summary.rpt))
HANDOFF = $(FINAL_FILES) $(foreach c,$(CORNER_NAMES),$(FLOW_OUT)/views/nagoya_jd_$(c).lib) $(NETLISTS) $(BOUNDARY_SDCS) \
          $(TIMING_REPORTS)

.PHONY: cts route final handoff clock-report clock-report-fault sram-paths eco eco-shift eco-pins eco-nets routed-picture gds lef liberty netlist spef sdc \
  timing-reports timing-reports-fault integration-figures

# Clock tree
cts: $(FLOW_OUT)/4_cts.odb

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/3_2_place.odb flow/cts.tcl flow/parasitics.tcl constraints/func.sdc
	@echo "== clock tree"
	mkdir -p $(FLOW_OUT)/reports
	$(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_OUT)/4_cts.log
	test -f $@

# Global and detailed routing
route: $(FLOW_OUT)/5_route.odb

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/4_cts.odb flow/route.tcl flow/parasitics.tcl
	@echo "== routing"
	$(BACKEND_OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_OUT)/5_route.log
	test -f $@

# Fill, final database, GDS, netlist, parasitics and abstract
final: $(FLOW_OUT)/6_final.odb

# Give the top-level pins a drawing shape, map the fill layers and name every LEF by its absolute path.
$(FLOW_OUT)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEFS)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach f,$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)),<lef-files>$(f)</lef-files>)|' \
	  -e "s|')</layer-map>|';'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28')</layer-map>|" \
	  $< > $@

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/5_6_eco_nets.odb flow/final.tcl flow/stream_gds.py $(FLOW_OUT)/klayout.lyt
	@echo "== fill, final database and GDS"
	$(BACKEND_OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_OUT)/6_final.log
	test -f $(FLOW_OUT)/6_final.gds
	$(foreach f,$(FINAL_FILES),test -f $(f);)

# Hand-off views
# The final stage writes the GDS, abstract and parasitics with its database. Netlists, boundary
# constraints, timing models and timing reports are read from that database afterwards, timing models
# and reports one session per corner.
handoff: $(HANDOFF)
gds: $(FLOW_OUT)/6_final.gds
lef: $(FLOW_OUT)/views/nagoya_jd.lef
liberty: $(foreach c,$(CORNER_NAMES),$(FLOW_OUT)/views/nagoya_jd_$(c).lib)
netlist: $(NETLISTS)
spef: $(foreach c,$(CORNER_NAMES),$(FLOW_OUT)/6_final_$(c).spef)
sdc: $(BOUNDARY_SDCS)
timing-reports: $(TIMING_REPORTS)

$(filter-out $(FLOW_OUT)/6_final.odb,$(FINAL_FILES)): $(FLOW_OUT)/6_final.odb

$(FLOW_OUT)/views/func_view.sdc: constraints/func.sdc
	grep -v '^set_driving_cell' $< > $@

# Netlists with and without supply pins
$(NETLISTS) &: $(FLOW_OUT)/6_final.odb flow/boundary_views.tcl
	@echo "== netlists"
	VIEW=netlist $(BACKEND_OPENROAD) flow/boundary_views.tcl 2>&1 | tee $(FLOW_OUT)/views/netlists.log
	$(foreach f,$(NETLISTS),test -f $(f);)

# Boundary constraints of each mode
$(FLOW_OUT)/views/nagoya_jd_%.sdc: constraints/%.sdc $(FLOW_OUT)/6_final.odb flow/boundary_views.tcl
	@echo "== boundary constraints, $* mode"
	VIEW=$* $(BACKEND_OPENROAD) flow/boundary_views.tcl 2>&1 | tee $(FLOW_OUT)/views/nagoya_jd_$*_sdc.log
	test -f $@

# Timing reports of each mode at the slow and fast corners
# The stem is MODE_CORNER, for example func_ss_100C_1v60.
$(FLOW_OUT)/views/timing/%/summary.rpt: $(FLOW_OUT)/6_final.odb $(foreach c,$(REPORT_CORNERS),$(FLOW_OUT)/6_final_$(c).spef) \
  flow/timing_views.tcl constraints/func.sdc constraints/shift.sdc
	@echo "== timing reports $*"
	mkdir -p $(FLOW_OUT)/views/timing
	REPORT_MODE=$(firstword $(subst _, ,$*)) REPORT_CORNER=$(subst $(firstword $(subst _, ,$*))_,,$*) \
	  $(BACKEND_OPENROAD) flow/timing_views.tcl 2>&1 | tee $(FLOW_OUT)/views/timing/$*.log
	test -f $@

# Timing reports on a missing SPEF and on constraints that drop every reset check, each of which must fail
timing-reports-fault: $(FLOW_OUT)/6_final.odb flow/timing_views.tcl constraints/func.sdc
	@echo "== timing reports on a missing SPEF and on constraints without reset checks, which must fail"
	mkdir -p $(FLOW_OUT)/views/timing
	if REPORT_MODE=func REPORT_CORNER=ss_100C_1v60 REPORT_SPEF=$(FLOW_OUT)/missing.spef \
	  $(BACKEND_OPENROAD) flow/timing_views.tcl > $(FLOW_OUT)/views/timing/fault_spef.log 2>&1; then \
	  echo "timing reports passed without parasitics"; exit 1; fi
	grep "TIMING REPORT FAIL: no .*missing.spef" $(FLOW_OUT)/views/timing/fault_spef.log
	cp constraints/func.sdc $(FLOW_OUT)/views/timing/fault_no_reset_checks.sdc
	echo 'set_false_path -to [all_registers -async_pins]' >> $(FLOW_OUT)/views/timing/fault_no_reset_checks.sdc
	if REPORT_MODE=func REPORT_CORNER=ss_100C_1v60 REPORT_SDC=$(FLOW_OUT)/views/timing/fault_no_reset_checks.sdc \
	  $(BACKEND_OPENROAD) flow/timing_views.tcl > $(FLOW_OUT)/views/timing/fault_no_reset_checks.log 2>&1; then \
	  echo "timing reports passed on constraints without reset checks"; exit 1; fi
	grep "FAIL  recovery: no path" $(FLOW_OUT)/views/timing/fault_no_reset_checks.log
	grep "FAIL  .* asynchronous reset pins have no recovery or removal check" $(FLOW_OUT)/views/timing/fault_no_reset_checks.log
	@echo "timing reports failed on both faults, as they must"

$(FLOW_OUT)/views/nagoya_jd_%.lib: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/views/func_view.sdc flow/final.tcl
	@echo "== timing view $*"
	VIEW_CORNER=$* $(BACKEND_OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_OUT)/views/nagoya_jd_$*.log
	test -f $@

# Figure tables of the integration notes
# They are read from a finished run: its hand-off views and clock reports in FLOW_OUT, its sign-off folder
# in SIGNOFF_OUT and the log of its scan shift check. RUN names the run in every caption, and SIGNOFF_RUN
# names the sign-off run where that was a run of its own.
SIGNOFF_OUT ?= build/signoff/nagoya_jd
SCAN_LOG ?= $(FLOW_OUT)/scan_shift.log

integration-figures:
	@test -n "$(RUN)" || { echo "integration-figures: give the run's name, for example RUN=r37"; exit 1; }
	python3 scripts/integration_figures.py --flow $(FLOW_OUT) --signoff $(SIGNOFF_OUT) --run $(RUN) \
	  --scan-log $(SCAN_LOG) $(if $(SIGNOFF_RUN),--signoff-run $(SIGNOFF_RUN)) --out doc/figures

# Insertion delay and skew on the final layout at each corner
clock-report: $(FLOW_OUT)/6_final.odb scripts/clock_report.tcl
	@echo "== clock insertion and skew"
	$(foreach c,$(CORNER_NAMES),CLOCK_CORNER=$(c) $(BACKEND_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_OUT)/clock_report_$(c).log;)
	! grep -h "CLOCK REPORT FAIL" $(foreach c,$(CORNER_NAMES),$(FLOW_OUT)/clock_report_$(c).log)

# Worst slack of the paths at the SRAM pins on the final layout, at the slow and fast corners
sram-paths: $(FLOW_OUT)/6_final.odb scripts/sram_paths.tcl
	@echo "== SRAM paths"
	$(foreach c,ss_100C_1v60 ff_n40C_1v95,SRAM_CORNER=$(c) $(BACKEND_OPENROAD) scripts/sram_paths.tcl 2>&1 | tee $(FLOW_OUT)/reports/sram_paths_$(c).txt;)
	! grep -h "SRAM PATHS FAIL" $(foreach c,ss_100C_1v60 ff_n40C_1v95,$(FLOW_OUT)/reports/sram_paths_$(c).txt)

# The clock report on a layout with u_sym's read clock hung on the trunk ahead of the gate, which must fail
clock-report-fault: $(FLOW_OUT)/6_final.odb scripts/clock_report.tcl scripts/clock_fault.tcl
	@echo "== clock report on a misplaced SRAM clock pin, which must fail"
	$(BACKEND_OPENROAD) scripts/clock_fault.tcl
	if CLOCK_CORNER=ss_100C_1v60 CLOCK_DB=$(FLOW_OUT)/fault_clock.odb CLOCK_SPEF=$(FLOW_OUT)/6_final_ss_100C_1v60.spef \
	  $(BACKEND_OPENROAD) scripts/clock_report.tcl > $(FLOW_OUT)/clock_report_fault.log 2>&1; then \
	  echo "clock report passed a misplaced SRAM clock pin"; exit 1; fi
	grep "FAIL  core_clk skew" $(FLOW_OUT)/clock_report_fault.log
	@echo "clock report failed on the misplaced SRAM clock pin, as it must"

# Scripted ECO on the routed database
# Each round reads the parasitics extracted beside it and routes the touched nets again. The functional
# round repairs slew, setup and hold, and the shift round repairs the hold and removal misses of shift
# mode on top of it. A last stage buffers SRAM inputs still near the slew limit, and the final stage
# starts from its database. Extraction runs in a
# session of its own, since the router misread the wires that extraction had rewritten (run r20).
eco: $(FLOW_OUT)/5_3_eco.odb
eco-shift: $(FLOW_OUT)/5_4_eco_shift.odb
eco-pins: $(FLOW_OUT)/5_5_eco_pins.odb
eco-nets: $(FLOW_OUT)/5_6_eco_nets.odb

# Parasitics of each routed database for the ECO, extracted in a session that writes no database
ECO_SPEFS = $(foreach c,ss_100C_1v60 ff_n40C_1v95,$(FLOW_OUT)/$(1)_$(c).spef)

$(call ECO_SPEFS,5_route) &: $(FLOW_OUT)/5_route.odb flow/extract.tcl
	@echo "== extraction of the route"
	EXTRACT_SOURCE=5_route $(BACKEND_OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_OUT)/5_route_extract.log
	$(foreach f,$(call ECO_SPEFS,5_route),test -f $(f);)

$(call ECO_SPEFS,5_3_eco) &: $(FLOW_OUT)/5_3_eco.odb flow/extract.tcl
	@echo "== extraction of the ECO"
	EXTRACT_SOURCE=5_3_eco $(BACKEND_OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_OUT)/5_3_eco_extract.log
	$(foreach f,$(call ECO_SPEFS,5_3_eco),test -f $(f);)

# Each round edits and routes in one session, then repairs the antennas of its new wires in another
$(FLOW_OUT)/5_3_eco_route.odb: $(FLOW_OUT)/5_route.odb $(call ECO_SPEFS,5_route) flow/eco.tcl flow/wire_reach.tcl flow/reset_wires.tcl flow/parasitics.tcl constraints/func.sdc
	@echo "== ECO on the routed database, func mode"
	ECO_MODE=func ECO_SOURCE=5_route ECO_NAME=5_3_eco $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_OUT)/5_3_eco.log
	test -f $@

$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/5_3_eco_route.odb flow/eco_antenna.tcl flow/antenna_buffers.tcl flow/wire_reach.tcl flow/reset_wires.tcl
	@echo "== antenna repair of the ECO route, func mode"
	ECO_NAME=5_3_eco $(BACKEND_OPENROAD) flow/eco_antenna.tcl 2>&1 | tee $(FLOW_OUT)/5_3_eco_antenna.log
	test -f $@

$(FLOW_OUT)/5_4_eco_shift_route.odb: $(FLOW_OUT)/5_3_eco.odb $(call ECO_SPEFS,5_3_eco) flow/eco.tcl flow/wire_reach.tcl flow/reset_wires.tcl flow/parasitics.tcl constraints/shift.sdc
	@echo "== ECO on the routed database, shift mode"
	ECO_MODE=shift ECO_SOURCE=5_3_eco ECO_NAME=5_4_eco_shift $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_OUT)/5_4_eco_shift.log
	test -f $@

$(FLOW_OUT)/5_4_eco_shift.odb: $(FLOW_OUT)/5_4_eco_shift_route.odb flow/eco_antenna.tcl flow/antenna_buffers.tcl flow/wire_reach.tcl flow/reset_wires.tcl
	@echo "== antenna repair of the ECO route, shift mode"
	ECO_NAME=5_4_eco_shift $(BACKEND_OPENROAD) flow/eco_antenna.tcl 2>&1 | tee $(FLOW_OUT)/5_4_eco_shift_antenna.log
	test -f $@

# Buffer the SRAM inputs that both rounds left near the slew limit, timed on the functional round's
# extraction
$(FLOW_OUT)/5_5_eco_pins.odb: $(FLOW_OUT)/5_4_eco_shift.odb $(call ECO_SPEFS,5_3_eco) flow/eco_pins.tcl flow/antenna_buffers.tcl flow/wire_reach.tcl flow/reset_wires.tcl flow/parasitics.tcl constraints/func.sdc
	@echo "== SRAM input pins near the slew limit"
	PINS_SOURCE=5_4_eco_shift PINS_SPEF=5_3_eco PINS_NAME=5_5_eco_pins $(BACKEND_OPENROAD) flow/eco_pins.tcl 2>&1 | tee $(FLOW_OUT)/5_5_eco_pins.log
	test -f $@

# Split the long signal and clock-tree nets that the extraction of the pin round shows
$(call ECO_SPEFS,5_5_eco_pins) &: $(FLOW_OUT)/5_5_eco_pins.odb flow/extract.tcl
	@echo "== extraction of the pin round"
	EXTRACT_SOURCE=5_5_eco_pins $(BACKEND_OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_OUT)/5_5_eco_pins_extract.log
	$(foreach f,$(call ECO_SPEFS,5_5_eco_pins),test -f $(f);)

$(FLOW_OUT)/5_6_eco_nets.odb: $(FLOW_OUT)/5_5_eco_pins.odb $(call ECO_SPEFS,5_5_eco_pins) flow/eco_nets.tcl flow/wire_reach.tcl flow/reset_wires.tcl flow/parasitics.tcl constraints/func.sdc
	@echo "== long nets on the extraction of the pin round"
	NETS_SOURCE=5_5_eco_pins NETS_NAME=5_6_eco_nets $(BACKEND_OPENROAD) flow/eco_nets.tcl 2>&1 | tee $(FLOW_OUT)/5_6_eco_nets.log
	test -f $@

# Layout picture of the routed design
routed-picture: $(FLOW_OUT)/6_final.gds flow/routed_picture.py
	klayout -zz -r flow/routed_picture.py -rd gds=$(FLOW_OUT)/6_final.gds -rd out=doc/layout_routed.png
