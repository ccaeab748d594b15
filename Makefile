# STAGES
# Each stage reruns when the hash of its inputs changes, and every later stage follows.

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

DESIGN := deflicker
BUILD ?= build/$(DESIGN)
CONFIG ?= flow/config.mk
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
        WORK_HOME=$(BUILD) THREADS=$(THREADS)
SYNTH_RESULTS := $(BUILD)/results/ihp-sg13g2/$(DESIGN)/synth
SCAN_NETLIST := $(BUILD)/$(DESIGN)_scan.v
RESULTS := $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base

.PHONY: all synth scan floorplan place check-floorplan picture cts route eco fix recheck final clock-report clean FORCE
all: place check-floorplan

synth: $(BUILD)/synth.done
scan: $(BUILD)/scan.done
floorplan: $(BUILD)/floorplan.done
place: $(BUILD)/place.done

# INPUT HASHES

# Lines of the config's DESIGN section and of the named section. A revision's configuration comes
# ahead of the shared one it includes.
CONFIG_FILES := $(filter-out flow/config.mk,$(CONFIG)) flow/config.mk
config_section = awk '/^\# [A-Z ]+$$/ { keep = ($$0 == "\# DESIGN" || $$0 == "\# $(1)") } keep' $(CONFIG_FILES)

# Rewrite the stamp only when the hash differs, so that its date moves only with its content.
define write_stamp
@mkdir -p $(BUILD)
@{ $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(BUILD)/synth.inputs: FORCE
	$(call write_stamp, cat $(sort $(wildcard rtl/*.sv)) constraints/deflicker.sdc; \
	  $(call config_section,SYNTHESIS); yosys -V)

$(BUILD)/scan.inputs: $(BUILD)/synth.done FORCE
	$(call write_stamp, cat $(SYNTH_RESULTS)/1_2_yosys.v flow/scan.tcl; \
	  $(call config_section,SCAN); openroad -version)

$(BUILD)/floorplan.inputs: $(BUILD)/scan.done FORCE
	$(call write_stamp, cat $(SCAN_NETLIST) constraints/deflicker.sdc \
	  flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/rc.tcl; $(call config_section,FLOORPLAN))

$(BUILD)/place.inputs: $(BUILD)/floorplan.done FORCE
	$(call write_stamp, cat $(BUILD)/floorplan.inputs flow/sram_channels.tcl flow/sram_release.tcl \
	  flow/connect.tcl scripts/check_placement.tcl; \
	  $(call config_section,PLACEMENT))

# SYNTHESIS

$(BUILD)/synth.done: $(BUILD)/synth.inputs
	rm -f $@
	$(ORFS) FLOW_VARIANT=synth clean_synth
	$(ORFS) FLOW_VARIANT=synth do-yosys-canonicalize do-yosys
	touch $@

# SCAN

# Revision 2 starts from revision 1's scan-inserted netlist, which stays frozen.
ifeq ($(FROZEN_NETLIST),)
$(BUILD)/scan.done: $(BUILD)/scan.inputs
	rm -f $@
	$(ORFS) FLOW_VARIANT=synth RUN_SCRIPT=flow/scan.tcl RUN_LOG_NAME_STEM=1_3_scan run
	touch $@
else
$(BUILD)/scan.done: $(FROZEN_NETLIST)
	mkdir -p $(BUILD)
	cp $(FROZEN_NETLIST) $(SCAN_NETLIST)
	touch $@
endif

# FLOORPLAN

$(BUILD)/floorplan.done: $(BUILD)/floorplan.inputs
	rm -f $@
	$(ORFS) FLOW_VARIANT=base clean_synth clean_floorplan
	$(ORFS) FLOW_VARIANT=base do-yosys do-1_synth do-floorplan
	touch $@

# PLACEMENT

$(BUILD)/place.done: $(BUILD)/place.inputs
	rm -f $@
	$(ORFS) FLOW_VARIANT=base clean_place
	$(ORFS) FLOW_VARIANT=base do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized

# A failed check of the placed design stops the flow.
	$(ORFS) FLOW_VARIANT=base RUN_SCRIPT=scripts/check_placement.tcl RUN_LOG_NAME_STEM=3_6_check run
	touch $@

# CHECKS

check-floorplan: $(BUILD)/place.done
	$(ORFS) FLOW_VARIANT=base RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_7_check_floorplan run

clean:
	rm -rf $(BUILD)

# PICTURE

picture: $(BUILD)/place.done
	mkdir -p $(BUILD)/picture runs
	ODB=$(BUILD)/results/ihp-sg13g2/$(DESIGN)/base/3_4_place_resized.odb BOXES=$(BUILD)/picture/placed.boxes openroad -exit -no_init scripts/layout_boxes.tcl
	BOXES=$(BUILD)/picture/placed.boxes OUT=runs/placed.png WIDTH=1600 HEIGHT=800 klayout -zz -r scripts/layout_picture.py

# The routed design, or the database given as ODB, drawn to OUT.
.PHONY: picture-routed
picture-routed: $(if $(ODB),,$(BUILD)/final.done)
	mkdir -p $(BUILD)/picture $(dir $(or $(OUT),runs/routed.png))
	ODB=$(or $(ODB),$(RESULTS)/6_final.odb) BOXES=$(BUILD)/picture/routed.boxes openroad -exit -no_init scripts/layout_boxes.tcl
	BOXES=$(BUILD)/picture/routed.boxes OUT=$(or $(OUT),runs/routed.png) WIDTH=1600 HEIGHT=800 klayout -zz -r scripts/layout_picture.py

# CLOCK TREE, ROUTING AND FINAL

cts: $(BUILD)/cts.done
route: $(BUILD)/route.done
eco: $(BUILD)/eco.done
fix: $(BUILD)/fix.done
recheck: $(BUILD)/recheck.done
final: $(BUILD)/final.done

$(BUILD)/cts.inputs: $(BUILD)/place.done FORCE
	$(call write_stamp, cat $(BUILD)/place.inputs flow/clock_tree.tcl flow/clock_balance.tcl flow/cts.tcl; $(call config_section,CLOCK TREE))

$(BUILD)/route.inputs: $(BUILD)/cts.done FORCE
	$(call write_stamp, cat $(BUILD)/cts.inputs flow/post_grt.tcl flow/antenna.tcl; \
	  $(call config_section,ROUTING))

$(BUILD)/cts.done: $(BUILD)/cts.inputs
	rm -f $@
	$(ORFS) FLOW_VARIANT=base clean_cts
	$(ORFS) FLOW_VARIANT=base do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	touch $@

$(BUILD)/route.done: $(BUILD)/route.inputs
	rm -f $@
	$(ORFS) FLOW_VARIANT=base clean_route
	$(ORFS) FLOW_VARIANT=base do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_eco_input.odb
	touch $@

# The repair on the routed database reads the router's output and writes 5_route.odb again, in
# three rounds: each sees the last one's new nets as routed and extracted. The last round, the one
# that writes 5_route, only resizes cells and adds useful skew.
$(BUILD)/eco.inputs: $(BUILD)/route.done FORCE
	$(call write_stamp, cat $(BUILD)/route.inputs flow/extract.tcl flow/eco.tcl flow/eco_steps.tcl flow/eco_clock.tcl \
	  flow/eco_skew.tcl)

$(BUILD)/eco.done: $(BUILD)/eco.inputs
	rm -f $@ $(RESULTS)/5_route_eco_round3.odb
	test -f $(RESULTS)/5_route_eco_input.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_eco_input.odb
	ECO_INPUT=5_route_eco_input $(ORFS) FLOW_VARIANT=base RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract run
	ECO_INPUT=5_route_eco_input ECO_OUTPUT=5_route_eco_round1 \
	  $(ORFS) FLOW_VARIANT=base RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco run
	ECO_INPUT=5_route_eco_round1 $(ORFS) FLOW_VARIANT=base RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=5_6_extract run
	ECO_INPUT=5_route_eco_round1 ECO_OUTPUT=5_route_eco_round2 \
	  $(ORFS) FLOW_VARIANT=base RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_7_eco run
	ECO_INPUT=5_route_eco_round2 $(ORFS) FLOW_VARIANT=base RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=5_8_extract run
	ECO_INPUT=5_route_eco_round2 ECO_OUTPUT=5_route \
	  $(ORFS) FLOW_VARIANT=base RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_9_eco run
	touch $@

# The last repair changes cells in place on the rounds' result, which it keeps as round 3.
$(BUILD)/fix.inputs: $(BUILD)/eco.done FORCE
	$(call write_stamp, cat $(BUILD)/eco.inputs flow/eco_fix.tcl)

$(BUILD)/fix.done: $(BUILD)/fix.inputs
	rm -f $@ $(RESULTS)/5_route_fixed.odb
	test -f $(RESULTS)/5_route_eco_round3.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_eco_round3.odb
	ECO_INPUT=5_route_eco_round3 $(ORFS) FLOW_VARIANT=base RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=5_10_extract run
	ECO_INPUT=5_route_eco_round3 $(ORFS) FLOW_VARIANT=base RUN_SCRIPT=flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_11_fix run
	touch $@

# The last repair's routes are measured on their own extraction, and a pin over its slew limit
# gets a buffer. The stage keeps the last repair's result as 5_route_fixed.
$(BUILD)/recheck.inputs: $(BUILD)/fix.done FORCE
	$(call write_stamp, cat $(BUILD)/fix.inputs flow/eco_recheck.tcl)

$(BUILD)/recheck.done: $(BUILD)/recheck.inputs
	rm -f $@
	test -f $(RESULTS)/5_route_fixed.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_fixed.odb
	ECO_INPUT=5_route_fixed $(ORFS) FLOW_VARIANT=base RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=5_12_extract run
	ECO_INPUT=5_route_fixed $(ORFS) FLOW_VARIANT=base RUN_SCRIPT=flow/eco_recheck.tcl RUN_LOG_NAME_STEM=5_13_recheck run
	touch $@

$(BUILD)/final.done: $(BUILD)/recheck.done
	rm -f $@
	$(ORFS) FLOW_VARIANT=base do-final do-gds
	touch $@

# SCAN SHIFT

# The scan-inserted netlist, or the one given as SCAN_SHIFT_NETLIST. make signoff shifts each
# revision's final netlist, as make views writes it.
.PHONY: scan-shift four-state
SCAN_SHIFT_NETLIST ?= $(SCAN_NETLIST)
SCAN_SHIFT_REPORT := $(BUILD)/scan_shift/report.txt

scan-shift: $(if $(filter $(SCAN_NETLIST),$(SCAN_SHIFT_NETLIST)),$(BUILD)/scan.done)
	mkdir -p $(dir $(SCAN_SHIFT_REPORT))
	python3 scripts/scan_shift.py --netlist $(SCAN_SHIFT_NETLIST) --work $(BUILD)/scan_shift \
	  >$(SCAN_SHIFT_REPORT) 2>&1; status=$$?; cat $(SCAN_SHIFT_REPORT); exit $$status

# FOUR-STATE RESET

four-state:
	python3 scripts/four_state_reset.py

# CLOCK REPORT

# Insertion delay and skew over all sinks, SRAM clock pins included, at each corner.
# Without ODB it reads the tree step's database with placement estimates.
.PHONY: clock-report
clock-report: $(if $(ODB),,$(BUILD)/cts.done)
	status=0; \
	for corner in slow typ fast; do \
	  ODB=$(or $(ODB),$(RESULTS)/4_cts.odb) $(if $(SPEF_DIR),SPEF=$(SPEF_DIR)/$(DESIGN)_$$corner.spef) \
	    $(if $(SPEF),SPEF=$(SPEF)) CORNER=$$corner \
	    openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# DESIGN REPORT

# The specification's utilization limit: 50% for revision 1, 56% on revision 2's outline.
UTILIZATION_LIMIT ?= 50

# Utilization and the timing at the SRAM pins of the routed design, at both corners.
.PHONY: design-report
design-report: ODB ?= $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base/6_final.odb
design-report: SPEF ?= $(if $(SPEF_DIR),,$(wildcard $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base/6_final.spef))
design-report:
	ODB=$(ODB) $(if $(SPEF),SPEF=$(SPEF)) $(if $(SPEF_DIR),SPEF_DIR=$(SPEF_DIR)) \
	  LIMIT_UTILIZATION=$(UTILIZATION_LIMIT) openroad -exit -no_init scripts/design_report.tcl

# IDLE POWER

IDLE_POWER_ODB ?= $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base/6_final.odb
IDLE_POWER_SPEF ?= $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base/6_final.spef

# Each revision works in a folder of its own, since make signoff runs both side by side.
.PHONY: idle-power
idle-power:
	python3 scripts/idle_power.py --odb $(IDLE_POWER_ODB) --spef $(IDLE_POWER_SPEF) --work $(BUILD)/idle_power

# HAND-OFF VIEWS

VIEWS := $(BUILD)/views

.PHONY: views
views: $(BUILD)/final.done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp constraints/deflicker.sdc constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef OUT=$(VIEWS) \
	  openroad -exit -no_init scripts/write_views.tcl

# A timing model for each mode and corner. Only the scan shift models hold arcs of scan_en, which
# func holds at 0.
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    ODB=$(RESULTS)/6_final.odb SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef CORNER=$$corner MODE=$$mode \
	      OUT=$(VIEWS) openroad -exit -no_init scripts/write_views.tcl || exit 1; \
	  done; \
	done

# Each view is checked against the routed database: the abstract's pins and layers, both
# netlists read back, and each timing model against flat timing of the same corner and mode.
	CHECK=abstract ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) openroad -exit -no_init scripts/check_views.tcl
	CHECK=netlist SUPPLY=0 NETLIST=$(VIEWS)/$(DESIGN).v ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) \
	  openroad -exit -no_init scripts/check_views.tcl
	CHECK=netlist SUPPLY=1 NETLIST=$(VIEWS)/$(DESIGN)_power.v ODB=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) \
	  openroad -exit -no_init scripts/check_views.tcl
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    CHECK=flat ODB=$(RESULTS)/6_final.odb SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef CORNER=$$corner MODE=$$mode \
	      VIEWS=$(VIEWS) openroad -exit -no_init scripts/check_views.tcl || exit 1; \
	    CHECK=model CORNER=$$corner MODE=$$mode VIEWS=$(VIEWS) sta -no_init -exit scripts/check_views.tcl || exit 1; \
	  done; \
	done

# The hand-off constraints are the flow's own, resolved by the sign-off helper as sign-off reads
# them and written as plain SDC. Each corner has a file of its own, because the helper picks the
# reference register at each corner.
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    ODB=$(RESULTS)/6_final.odb SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef MODE=$$mode CORNER=$$corner \
	      OUT=$(VIEWS)/$(DESIGN)_$${mode}_$$corner.sdc openroad -exit -no_init scripts/write_handoff_sdc.tcl || exit 1; \
	  done; \
	done

# Each hand-off SDC read by plain sta on the views, one corner to a session, with its worst setup
# and hold held to sign-off's figures for the same mode and corner.
SIGNOFF_REPORT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/report.json

.PHONY: handoff-sdc-check
handoff-sdc-check:
	status=0; \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    VIEWS=$(VIEWS) MODE=$$mode CORNER=$$corner REPORT=$(SIGNOFF_REPORT) \
	      sta -no_init -exit scripts/check_handoff_sdc.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# SIGN-OFF

# One revision: every stage, the sign-off command and the project's own checks on the routed
# design. A failing part does not stop the others, and the target fails at the end.
.PHONY: signoff signoff-revision
signoff-revision: views
	status=0; \
	flock build/signoff.lock signoff run $(SIGNOFF_CONFIG) --record -j $(THREADS) || status=1; \
	$(MAKE) handoff-sdc-check || status=1; \
	$(MAKE) scan-shift SCAN_SHIFT_NETLIST=$(VIEWS)/$(DESIGN).v || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) clock-report ODB=$(RESULTS)/6_final.odb SPEF_DIR=$(VIEWS) || status=1; \
	$(MAKE) design-report SPEF_DIR=$(VIEWS) || status=1; \
	$(MAKE) sram-report ODB=$(RESULTS)/6_final.odb SPEF=$(VIEWS)/$(DESIGN)_slow.spef || status=1; \
	$(MAKE) idle-power || status=1; \
	exit $$status

# Both revisions from a clean checkout, revision 2 from revision 1's scan netlist, and the pin
# comparison of the two routed designs. The revisions are built and checked side by side, at
# THREADS and R2_THREADS. Both sign-off runs write runs/signoff.csv, so they take turns.
signoff:
	$(MAKE) scan
	status=0; \
	$(MAKE) signoff-revision & first=$$!; \
	$(MAKE) $(R2) signoff-revision & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	$(MAKE) pin-compare || status=1; \
	exit $$status

# EXTRA DRC RULES

# The sign-off configurations leave out the kit's extra rules, whose latch-up rules alone ran for
# three to four hours a revision. This target runs them on both revisions' routed GDS side by side,
# each with its own report folder, so that the sign-off folders stay as they are.
.PHONY: drc-extra
DRC_EXTRA_BUILD ?= build/$(DESIGN)
DRC_EXTRA_R2_BUILD ?= build/$(DESIGN)_r2
DRC_EXTRA_THREADS ?= 4
DRC_EXTRA := signoff run signoff/extra_rules.toml --only drc -j $(DRC_EXTRA_THREADS)

drc-extra:
	mkdir -p build/drc_extra
	status=0; \
	$(DRC_EXTRA) -D revision=$(DESIGN) -D build=$(DRC_EXTRA_BUILD) --out build/drc_extra/$(DESIGN) \
	  >build/drc_extra/$(DESIGN).log 2>&1 & first=$$!; \
	$(DRC_EXTRA) -D revision=$(DESIGN)_r2 -D build=$(DRC_EXTRA_R2_BUILD) --out build/drc_extra/$(DESIGN)_r2 \
	  >build/drc_extra/$(DESIGN)_r2.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	tail -n 4 build/drc_extra/$(DESIGN).log build/drc_extra/$(DESIGN)_r2.log; \
	exit $$status

# SRAM OUTPUTS

# Each SRAM's worst read-data load, at placement or, with SPEF, on the routed design.
.PHONY: sram-report
sram-report: ODB ?= $(RESULTS)/3_5_place_dp.odb
sram-report:
	ODB=$(ODB) $(if $(SPEF),SPEF=$(SPEF)) openroad -exit -no_init scripts/sram_report.tcl

# PIN COMPARISON

# Revision 2 keeps the west, south and east pins' shapes and the north pins' order and x positions.
.PHONY: pin-compare
pin-compare: REFERENCE ?= build/deflicker/results/ihp-sg13g2/$(DESIGN)/base/6_final.odb
pin-compare: REVISED ?= build/deflicker_r2/results/ihp-sg13g2/$(DESIGN)/base/6_final.odb
pin-compare:
	REFERENCE=$(REFERENCE) REVISED=$(REVISED) openroad -exit -no_init scripts/pin_compare.tcl

# PIN TABLE

# doc/pins.rst from the floorplans of both revisions.
.PHONY: pin-table
pin-table:
	REFERENCE=build/deflicker/results/ihp-sg13g2/$(DESIGN)/base/2_floorplan.odb \
	  REVISED=build/deflicker_r2/results/ihp-sg13g2/$(DESIGN)/base/2_floorplan.odb OUT=doc/pins.rst \
	  openroad -exit -no_init scripts/pin_table.tcl

# REVISION 2

.PHONY: revision2 revision2-signoff
R2_THREADS ?= 6
R2 := BUILD=build/$(DESIGN)_r2 CONFIG=flow/config_r2.mk FROZEN_NETLIST=$(SCAN_NETLIST) UTILIZATION_LIMIT=56 \
      SIGNOFF_CONFIG=signoff/$(DESIGN)_r2.toml THREADS=$(R2_THREADS)

revision2: $(BUILD)/scan.done
	$(MAKE) $(R2) final

revision2-signoff: revision2
	$(MAKE) $(R2) signoff-revision
	$(MAKE) pin-compare

# SOLVER PROOF

# The mutant copy loads the gain division at the end of every drain, where the solver loads it
# only after the contrast term. When rtl/solver.sv no longer matches each of the four edited
# lines, the line count differs and the target stops before the proof.
FORMAL := build/formal

.PHONY: prove-solver
prove-solver:
	rm -rf $(FORMAL)
	mkdir -p $(FORMAL)
	sed -e 's/^module solver #(/module solver_mutant #(/' \
	    -e 's/^\(  assign load_gain_division = .*\) && term == TERM_MC_NN;$$/\1;/' \
	    -e 's/<= operand_a \* operand_b\[/<= solver_miter.u_design.operand_a * solver_miter.u_design.operand_b[/' \
	    rtl/solver.sv > $(FORMAL)/solver_mutant.sv
	test "$$(diff rtl/solver.sv $(FORMAL)/solver_mutant.sv | grep -c '^>')" -eq 4
	cd formal && sby -f -d ../$(FORMAL)/solver solver.sby
