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
HANDOFF = $(foreach c,$(CORNER_NAMES),$(FLOW_OUT)/views/nagoya_jd_$(c).lib) $(FLOW_OUT)/views/nagoya_jd.sdc

.PHONY: cts route final handoff clock-report clock-report-fault eco eco-shift routed-picture gds lef liberty netlist spef sdc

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

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/5_route.odb flow/final.tcl flow/stream_gds.py $(FLOW_OUT)/klayout.lyt
	@echo "== fill, final database and GDS"
	$(BACKEND_OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_OUT)/6_final.log
	test -f $(FLOW_OUT)/6_final.gds
	$(foreach f,$(FINAL_FILES),test -f $(f);)

# Hand-off views
# The final stage writes the GDS, netlist, abstract and parasitics with its database. Timing views are
# written one session per corner.
handoff: $(HANDOFF)
gds: $(FLOW_OUT)/6_final.gds
lef: $(FLOW_OUT)/views/nagoya_jd.lef
liberty: $(foreach c,$(CORNER_NAMES),$(FLOW_OUT)/views/nagoya_jd_$(c).lib)
netlist: $(FLOW_OUT)/6_final.v
spef: $(foreach c,$(CORNER_NAMES),$(FLOW_OUT)/6_final_$(c).spef)
sdc: $(FLOW_OUT)/views/nagoya_jd.sdc

$(filter-out $(FLOW_OUT)/6_final.odb,$(FINAL_FILES)): $(FLOW_OUT)/6_final.odb

$(FLOW_OUT)/views/func_view.sdc: constraints/func.sdc
	grep -v '^set_driving_cell' $< > $@

$(FLOW_OUT)/views/nagoya_jd.sdc: constraints/func.sdc
	cp $< $@

$(FLOW_OUT)/views/nagoya_jd_%.lib: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/views/func_view.sdc flow/final.tcl
	@echo "== timing view $*"
	VIEW_CORNER=$* $(BACKEND_OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_OUT)/views/nagoya_jd_$*.log
	test -f $@

# Insertion delay and skew on the final layout at each corner
clock-report: $(FLOW_OUT)/6_final.odb scripts/clock_report.tcl
	@echo "== clock insertion and skew"
	$(foreach c,$(CORNER_NAMES),CLOCK_CORNER=$(c) $(BACKEND_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_OUT)/clock_report_$(c).log;)
	! grep -h "CLOCK REPORT FAIL" $(foreach c,$(CORNER_NAMES),$(FLOW_OUT)/clock_report_$(c).log)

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
# Each round extracts the routed layout and routes the touched nets again. The functional round repairs
# slew, setup and hold, and brings the hclk and rx_clk trees up to the core_clk tree, and the shift
# round repairs the hold misses of shift mode on top of it. Neither is yet in the chain to the final
# stage: the router cannot read back some of its own wires (DRT-1010), and the functional round had not
# finished after ten attempts (runs/r15_eco.rst).
eco: $(FLOW_OUT)/5_3_eco.odb
eco-shift: $(FLOW_OUT)/5_4_eco_shift.odb

$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/5_route.odb flow/eco.tcl flow/parasitics.tcl constraints/func.sdc
	@echo "== ECO on the routed database, func mode"
	ECO_MODE=func ECO_SOURCE=5_route ECO_NAME=5_3_eco $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_OUT)/5_3_eco.log
	test -f $@

$(FLOW_OUT)/5_4_eco_shift.odb: $(FLOW_OUT)/5_3_eco.odb flow/eco.tcl flow/parasitics.tcl constraints/shift.sdc
	@echo "== ECO on the routed database, shift mode"
	ECO_MODE=shift ECO_SOURCE=5_3_eco ECO_NAME=5_4_eco_shift $(BACKEND_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_OUT)/5_4_eco_shift.log
	test -f $@

# Layout picture of the routed design
routed-picture: $(FLOW_OUT)/6_final.gds flow/routed_picture.py
	klayout -zz -r flow/routed_picture.py -rd gds=$(FLOW_OUT)/6_final.gds -rd out=doc/layout_routed.png
