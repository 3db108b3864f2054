# ============================================================================
# Makefile : synthesis and physical flow through placement
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD     ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
# Detailed routing and the ECO round repeat exactly only at a fixed thread
# count. The router held 31 to 38 GB at 10 and at 14 threads.
ROUTE_THREADS ?= 14
RTL       ?= $(sort $(wildcard rtl/*.sv))
SDC       := constraints/caliper_img.sdc
SCRIPTS   := flow/scripts
LANES     ?=

# Flip-flops must map to DFFHQN* so that scan can swap them for SDFH*. The
# platform overwrites this list, so it goes on the command line. SLVT is
# left to timing repair, whose stages set their own list (common.tcl).
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/caliper_img/base
ORFS_ARGS    := -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(abspath flow/config.mk) \
                WORK_HOME=$(abspath $(BUILD)/orfs) \
                VERILOG_FILES="$(abspath $(RTL))" \
                DONT_USE_CELLS="$(DONT_USE)" \
                NUM_CORES=$(THREADS) \
                $(if $(LANES),VERILOG_TOP_PARAMS="LANES $(LANES)")

STAGE_ENV = FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) SDC=$(SDC) THREADS=$(THREADS)
OPENROAD  = /usr/bin/time -f "runtime %e s, peak %M kB" openroad -no_init -threads $(THREADS) -exit

.PHONY: synth floorplan pdn scan place stitch cts global-route route-first route clock-eco clock-rounds final gds views flow-ci check-floorplan \
        picture clean-flow FORCE \
        model bench function early floorplan-selftest fourstate ci count checks signoff \
        final-floorplan scan-shift scan-shift-selftest fourstate-final regfile-slack \
        views-notch views-readback views-range mutant-proofs gate-proofs power-split power-split-selftest

synth:      $(BUILD)/1_synth.odb
floorplan:  $(BUILD)/2_floorplan.odb
pdn:        $(BUILD)/3_pdn.odb
scan:       $(BUILD)/4_scan.odb
place:      $(BUILD)/6_placed.odb
stitch:     $(BUILD)/7_stitched.odb
cts:        $(BUILD)/8_cts.odb
global-route: $(BUILD)/9_global_route.odb
route-first: $(BUILD)/10_routed_first.odb
route:      $(BUILD)/10_routed.odb
clock-eco:  $(BUILD)/10_routed_clock.odb
clock-rounds: $(BUILD)/10_routed_clock_rounds.odb
final:      $(BUILD)/final.odb
gds:        $(BUILD)/final.gds
views:      $(BUILD)/views/caliper_img_FF.lib

flow-ci: $(BUILD)/7_stitched.odb
	python3 scripts/check_floorplan.py $<

check-floorplan: $(BUILD)/6_placed.odb
	python3 scripts/check_floorplan.py $<

picture: $(BUILD)/placed.png $(BUILD)/routed.png

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
define stamp
$(BUILD)/stamps/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D) $(BUILD)/logs
	@{ sha256sum $(2) | cut -c1-64; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) $(SDC) flow/config.mk,$(LANES) $(DONT_USE)))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/floorplan.tcl flow/outline.tcl $(SDC)))
$(eval $(call stamp,pdn,$(BUILD)/2_floorplan.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/pdn.tcl))
$(eval $(call stamp,scan,$(BUILD)/3_pdn.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/scan_swap.tcl))
$(eval $(call stamp,global_place,$(BUILD)/4_scan.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/place.tcl $(SDC)))
$(eval $(call stamp,detail_place,$(BUILD)/5_global_place.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/detail_place.tcl $(SDC)))
$(eval $(call stamp,stitch,$(BUILD)/6_placed.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/clocking.tcl $(SCRIPTS)/scan_stitch.tcl))
$(eval $(call stamp,cts,$(BUILD)/7_stitched.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/clocking.tcl $(SCRIPTS)/cts.tcl $(SDC)))
$(eval $(call stamp,global_route,$(BUILD)/8_cts.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/clocking.tcl $(SCRIPTS)/global_route.tcl $(SDC)))
$(eval $(call stamp,route_first,$(BUILD)/9_global_route.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/clocking.tcl $(SCRIPTS)/detail_route.tcl $(SDC),$(ROUTE_THREADS)))
$(eval $(call stamp,route,$(BUILD)/10_routed_first.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/clocking.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/spef.tcl $(SDC),$(ROUTE_THREADS)))
$(eval $(call stamp,clock_eco,$(BUILD)/10_routed.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/clocking.tcl $(SCRIPTS)/clock_eco.tcl $(SCRIPTS)/spef.tcl $(SCRIPTS)/routed_timing.tcl $(SDC),$(ROUTE_THREADS)))
$(eval $(call stamp,clock_rounds,$(BUILD)/10_routed_clock.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/clocking.tcl $(SCRIPTS)/clock_eco_rounds.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/spef.tcl $(SCRIPTS)/clock_slews.tcl $(SDC),$(ROUTE_THREADS)))
$(eval $(call stamp,finish,$(BUILD)/10_routed_clock_rounds.odb $(SCRIPTS)/common.tcl $(SCRIPTS)/finish.tcl $(SCRIPTS)/netlist_names.tcl))
$(eval $(call stamp,gds,$(BUILD)/final.odb))
$(eval $(call stamp,views,$(BUILD)/final.odb $(BUILD)/final.gds $(SCRIPTS)/common.tcl $(SCRIPTS)/views.tcl $(SCRIPTS)/timing_model.tcl scripts/timing_model.py scripts/handoff_views.py $(SDC)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/1_synth.odb: $(BUILD)/stamps/synth.hash
	@mkdir -p $(BUILD)/logs
	$(MAKE) $(ORFS_ARGS) clean_synth
	/usr/bin/time -f "runtime %e s, peak %M kB" $(MAKE) $(ORFS_ARGS) synth 2>&1 | tee $(BUILD)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Own stages
# ----------------------------------------------------------------------------
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.hash
	$(STAGE_ENV) STAGE_IN=$(BUILD)/1_synth.odb STAGE_OUT=$@ \
	  $(OPENROAD) $(SCRIPTS)/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn.hash
	$(STAGE_ENV) STAGE_IN=$(BUILD)/2_floorplan.odb STAGE_OUT=$@ \
	  $(OPENROAD) $(SCRIPTS)/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

$(BUILD)/4_scan.odb: $(BUILD)/stamps/scan.hash
	$(STAGE_ENV) STAGE_IN=$(BUILD)/3_pdn.odb STAGE_OUT=$@ \
	  $(OPENROAD) $(SCRIPTS)/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/4_scan.log

$(BUILD)/5_global_place.odb: $(BUILD)/stamps/global_place.hash
	$(STAGE_ENV) STAGE_IN=$(BUILD)/4_scan.odb STAGE_OUT=$@ \
	  $(OPENROAD) $(SCRIPTS)/place.tcl 2>&1 | tee $(BUILD)/logs/5_global_place.log

$(BUILD)/6_placed.odb: $(BUILD)/stamps/detail_place.hash
	$(STAGE_ENV) STAGE_IN=$(BUILD)/5_global_place.odb STAGE_OUT=$@ \
	  $(OPENROAD) $(SCRIPTS)/detail_place.tcl 2>&1 | tee $(BUILD)/logs/6_placed.log

# From the clock tree on, hold is repaired at the fast corner as well.
$(BUILD)/7_stitched.odb: $(BUILD)/stamps/stitch.hash
	$(STAGE_ENV) STAGE_IN=$(BUILD)/6_placed.odb STAGE_OUT=$@ \
	  $(OPENROAD) $(SCRIPTS)/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/7_stitched.log

$(BUILD)/8_cts.odb: $(BUILD)/stamps/cts.hash
	$(STAGE_ENV) CORNERS="SS FF" STAGE_IN=$(BUILD)/7_stitched.odb STAGE_OUT=$@ \
	  $(OPENROAD) $(SCRIPTS)/cts.tcl 2>&1 | tee $(BUILD)/logs/8_cts.log

$(BUILD)/9_global_route.odb: $(BUILD)/stamps/global_route.hash
	$(STAGE_ENV) CORNERS="SS FF" STAGE_IN=$(BUILD)/8_cts.odb STAGE_OUT=$@ \
	  $(OPENROAD) $(SCRIPTS)/global_route.tcl 2>&1 | tee $(BUILD)/logs/9_global_route.log

ROUTE_ENV = FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) SDC=$(SDC) THREADS=$(ROUTE_THREADS)
ROUTE_OR  = /usr/bin/time -f "runtime %e s, peak %M kB" openroad -no_init -threads $(ROUTE_THREADS) -exit

# Detailed routing and the ECO rounds are stages of their own, so that the
# rounds restart from the saved first route.
$(BUILD)/10_routed_first.odb: $(BUILD)/stamps/route_first.hash
	$(ROUTE_ENV) CORNERS="SS FF" STAGE_IN=$(BUILD)/9_global_route.odb STAGE_OUT=$@ \
	  $(ROUTE_OR) $(SCRIPTS)/detail_route.tcl 2>&1 | tee $(BUILD)/logs/10_route.log

$(BUILD)/10_routed.odb: $(BUILD)/stamps/route.hash
	$(ROUTE_ENV) CORNERS="SS FF" STAGE_IN=$(BUILD)/10_routed_first.odb STAGE_OUT=$@ \
	  $(ROUTE_OR) $(SCRIPTS)/eco_route.tcl 2>&1 | tee $(BUILD)/logs/11_eco_route.log

# Clock slew ECO: register clock pins over 50 ps at TT on the extraction get
# a leaf buffer of their own (clock_eco.tcl); the stage's timing at SS and
# FF, on its last extraction, goes to a report of its own.
$(BUILD)/10_routed_clock.odb: $(BUILD)/stamps/clock_eco.hash
	$(ROUTE_ENV) CORNERS=TT STAGE_IN=$(BUILD)/10_routed.odb STAGE_OUT=$@ \
	  $(ROUTE_OR) $(SCRIPTS)/clock_eco.tcl 2>&1 | tee $(BUILD)/logs/11_clock_eco.log
	$(ROUTE_ENV) CORNERS="SS FF" STAGE_IN=$@ SPEF=$(BUILD)/10_routed_clock.spef \
	  $(ROUTE_OR) $(SCRIPTS)/routed_timing.tcl 2>&1 | tee $(BUILD)/logs/11_clock_eco_timing.log

# ECO rounds on the clock ECO's result (clock_eco_rounds.tcl, with eco.tcl),
# then the register clock slews at TT on their last extraction
# (clock_slews.tcl), which remove the database if a pin is over 60 ps.
$(BUILD)/10_routed_clock_rounds.odb: $(BUILD)/stamps/clock_rounds.hash
	$(ROUTE_ENV) CORNERS="SS FF" STAGE_IN=$(BUILD)/10_routed_clock.odb STAGE_OUT=$@ \
	  $(ROUTE_OR) $(SCRIPTS)/clock_eco_rounds.tcl 2>&1 | tee $(BUILD)/logs/11_clock_rounds.log
	$(ROUTE_ENV) CORNERS=TT STAGE_IN=$@ SPEF=$(BUILD)/clock_rounds/10_routed.spef \
	  $(ROUTE_OR) $(SCRIPTS)/clock_slews.tcl 2>&1 | tee $(BUILD)/logs/11_clock_slews.log \
	  || { rm -f $@; exit 1; }

# The final database is the routed one after its ECO stages, saved again
# with the DEF that the stream step reads and the netlist.
$(BUILD)/final.odb: $(BUILD)/stamps/finish.hash
	@mkdir -p $(ORFS_RESULTS)
	$(ROUTE_ENV) STAGE_IN=$(BUILD)/10_routed_clock_rounds.odb STAGE_OUT=$@ \
	  STAGE_DEF=$(abspath $(ORFS_RESULTS))/6_final.def \
	  $(ROUTE_OR) $(SCRIPTS)/finish.tcl 2>&1 | tee $(BUILD)/logs/12_finish.log

# The platform's own stream step, with its layer map and technology file,
# reads the DEF from the flow's results folder, where its LEF paths resolve.
$(BUILD)/final.gds: $(BUILD)/stamps/gds.hash
	$(MAKE) $(ORFS_ARGS) do-gds 2>&1 | tee $(BUILD)/logs/13_gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

# Hand-off views, one session a corner, so that each view holds only its
# own corner's delays, and one for the shift-mode SDC. The SS session goes
# first, since the others take its SPEF. The abstract and the GDS are then
# cut free of the notch.
$(BUILD)/views/caliper_img_FF.lib: $(BUILD)/stamps/views.hash
	for corner in SS TT FF; do \
	  $(STAGE_ENV) CORNERS=$$corner CALIPER_MODE=func STAGE_IN=$(BUILD)/final.odb VIEWS=$(BUILD)/views \
	    $(OPENROAD) $(SCRIPTS)/views.tcl 2>&1 | tee $(BUILD)/logs/14_views_$$corner.log || exit 1; \
	done
	$(STAGE_ENV) CORNERS=SS CALIPER_MODE=shift STAGE_IN=$(BUILD)/final.odb VIEWS=$(BUILD)/views \
	  $(OPENROAD) $(SCRIPTS)/views.tcl 2>&1 | tee $(BUILD)/logs/14_views_shift.log
	FLOW_HOME=$(FLOW_HOME) python3 scripts/handoff_views.py lef $(BUILD)/views/caliper_img_abstract.lef $(BUILD)/views/caliper_img.lef
	FLOW_HOME=$(FLOW_HOME) python3 scripts/handoff_views.py gds $(BUILD)/final.gds $(BUILD)/views/caliper_img.gds

$(BUILD)/placed.png: $(BUILD)/6_placed.odb $(SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(STAGE_ENV) STAGE_IN=$< STAGE_OUT=$@ \
	  openroad -no_init -exit $(SCRIPTS)/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log

$(BUILD)/routed.png: $(BUILD)/final.odb $(SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(STAGE_ENV) STAGE_IN=$< STAGE_OUT=$@ \
	  openroad -no_init -exit $(SCRIPTS)/picture.tcl 2>&1 | tee $(BUILD)/logs/picture_routed.log

clean-flow:
	rm -rf $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/logs $(BUILD)/*.odb $(BUILD)/*.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
CONFIG  := signoff/caliper_img.toml
SIGNOFF := signoff run $(CONFIG) -j $(THREADS)

model:
	python3 model/caliper_img.py

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD)/7_stitched.odb
	$(SIGNOFF) --early $< --out build/signoff/early

# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := model function flow-ci early floorplan-selftest fourstate

# Control outputs known after both resets, on the synthesized netlist
fourstate: $(BUILD)/1_synth.odb
	FLOW_HOME=$(FLOW_HOME) OUT=$(BUILD)/fourstate bash scripts/fourstate_check.sh $(BUILD)/synth.v

# ----------------------------------------------------------------------------
# Own checks on the routed block
# ----------------------------------------------------------------------------
final-floorplan: $(BUILD)/final.odb
	python3 scripts/check_floorplan.py $<

scan-shift: $(BUILD)/final.odb
	python3 scripts/scan_shift.py --netlist $(BUILD)/final.v --chains $(BUILD)/scan_chains.tsv

scan-shift-selftest: $(BUILD)/final.odb
	python3 scripts/scan_shift.py --netlist $(BUILD)/final.v --chains $(BUILD)/scan_chains.tsv --selftest

fourstate-final: $(BUILD)/final.odb
	FLOW_HOME=$(FLOW_HOME) OUT=$(BUILD)/fourstate_final bash scripts/fourstate_check.sh $(BUILD)/final.v

regfile-slack: $(BUILD)/views/caliper_img_FF.lib
	bash scripts/regfile_slack.sh $(BUILD)/views/regfile_SS.rpt --selftest

views-notch: $(BUILD)/views/caliper_img_FF.lib
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py --selftest --lef $(BUILD)/views/caliper_img.lef --gds $(BUILD)/views/caliper_img.gds

views-readback: $(BUILD)/views/caliper_img_FF.lib
	FLOW_HOME=$(FLOW_HOME) bash scripts/read_views.sh $(BUILD)/views $(BUILD)/views_readback

# Far corner of the models' range: every data input at the cells' 320 ps
# max_transition and every output at the max_capacitance that its model
# states
views-range: $(BUILD)/views/caliper_img_FF.lib
	FLOW_HOME=$(FLOW_HOME) POINT=s320_lmax bash scripts/read_views.sh $(BUILD)/views $(BUILD)/views_readback

# Formal proofs of the surviving mutants, each with its self-test
mutant-proofs:
	bash scripts/mutant_proofs.sh build/mutant_proofs

# Stream units' clock gates against release 1.2, each with its self-test
gate-proofs:
	bash scripts/gate_proofs.sh

# Power of the sign-off run split by unit, cell class and clock gate. The
# self-test feeds it the same table with a column renamed and one left out,
# and the activity with u_grid0's clock running in every cycle, and each
# must stop it.
POWER_RUN := build/signoff/full

power-split: $(BUILD)/final.odb
	python3 scripts/power_split.py $(BUILD)/final.v $(POWER_RUN)/power/instances.tsv \
	  $(POWER_RUN)/activity/activity.tcl $(if $(RUN),--run $(RUN)) > $(BUILD)/power_split.txt
	@head -3 $(BUILD)/power_split.txt

power-split-selftest: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/power_split_selftest
	sed '1s/leakage_w/leak_w/' $(POWER_RUN)/power/instances.tsv > $(BUILD)/power_split_selftest/unknown.tsv
	cut -f1-5 $(POWER_RUN)/power/instances.tsv > $(BUILD)/power_split_selftest/missing.tsv
	@for table in unknown missing; do \
	  if python3 scripts/power_split.py $(BUILD)/final.v $(BUILD)/power_split_selftest/$$table.tsv \
	       $(POWER_RUN)/activity/activity.tcl > /dev/null 2> $(BUILD)/power_split_selftest/$$table.log; then \
	    echo "power split took the $$table column"; exit 1; \
	  fi; \
	  echo "power split stopped on the $$table column: $$(cat $(BUILD)/power_split_selftest/$$table.log)"; \
	done
	sed 's/^\(set "::so::activity(u_grid0\.u_ram\.clk)"\) .*/\1 {2e+09 0.5}/' $(POWER_RUN)/activity/activity.tcl \
	  > $(BUILD)/power_split_selftest/open_gate.tcl
	@if python3 scripts/power_split.py $(BUILD)/final.v $(POWER_RUN)/power/instances.tsv \
	     $(BUILD)/power_split_selftest/open_gate.tcl > /dev/null 2> $(BUILD)/power_split_selftest/open_gate.log; then \
	  echo "power split took u_grid0's clock running in every cycle"; exit 1; \
	fi; \
	echo "power split stopped on u_grid0's open gate: $$(cat $(BUILD)/power_split_selftest/open_gate.log)"

OWN_CHECKS := final-floorplan scan-shift scan-shift-selftest fourstate-final regfile-slack views-notch views-readback \
              views-range power-split power-split-selftest

checks:
	@$(MAKE) --no-print-directory count STEPS="$(OWN_CHECKS)"

# Rebuilds everything to GDS and views, then runs the full sign-off and the
# own checks. The status is the sign-off's, after the own checks have run.
signoff: $(BUILD)/final.gds $(BUILD)/views/caliper_img_FF.lib $(BUILD)/routed.png
	@mkdir -p build/signoff; status=0; \
	$(SIGNOFF) --out build/signoff/full $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/full.log || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

floorplan-selftest: $(BUILD)/7_stitched.odb
	python3 scripts/check_floorplan.py --selftest $<

ci:
	@$(MAKE) --no-print-directory count STEPS="$(CI_STEPS)"

count:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
