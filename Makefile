FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp
NUM_CORES = 8
DESIGN = otisco_uvtx
WORK ?= $(CURDIR)/build/flow
RESULTS = $(WORK)/results/asap7/$(DESIGN)/base
REPORTS = $(WORK)/reports/asap7/$(DESIGN)/base
STAMPS = $(WORK)/stamps
PLACED = $(RESULTS)/3_place.odb
GPLACED = $(RESULTS)/3_3_place_gp.odb
FLOORPLANNED = $(RESULTS)/2_1_floorplan.odb
CHECK_SDCS = CHECK_SDCS='$(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc'

# the platform's list is repeated here, because a list on make's command line replaces it.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# flow variables for a trial go in the environment, since the flow's own sub-makes split command-line
# values at spaces: ORFS_ENV="'VERILOG_FILES=...' 'DIE_AREA=...'".
ORFS_ENV ?=
MAKEOVERRIDES :=
ORFS = env $(ORFS_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# stages are keyed by the content of their inputs, since a new checkout has new dates.
SYNTH_INPUTS = design.json $(wildcard rtl/*.sv) flow/synth.tcl
SYNTH_SETTINGS = grep -E '^export (DESIGN_NAME|PLATFORM|SYNTH_|ABC_|ADDER_|ASAP7_USE_VT|CORNER |ADDITIONAL_)' flow/config.mk
FLOORPLAN_INPUTS = flow/config.mk flow/scan.tcl flow/macros.tcl flow/pdn.tcl $(wildcard constraints/*.sdc)
GPLACE_INPUTS = flow/fences.tcl flow/pins.tcl flow/stitch.tcl flow/channels.tcl flow/supplies.tcl scripts/check_place.tcl
PLACE_INPUTS = flow/place_repair.tcl flow/place_final.tcl
CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl flow/port_clocks.tcl flow/scan_reorder.tcl scripts/clock_report.tcl
GRT_INPUTS = flow/global_route.tcl
ROUTE_INPUTS = flow/detail_route.tcl flow/route_round.tcl
# iterations of each routing round after the first, the last one counted from 0
ROUTE_ROUND_END_ITERATION = 2
FINAL_INPUTS = flow/final_rc.tcl flow/final_report.tcl
VIEWS_INPUTS = flow/views.tcl
SYNTH_KEY := $(firstword $(shell (cat $(SYNTH_INPUTS); $(SYNTH_SETTINGS); echo "$(ORFS_ENV)") | sha1sum))
FLOORPLAN_KEY := $(firstword $(shell (echo $(SYNTH_KEY); cat $(FLOORPLAN_INPUTS)) | sha1sum))
GPLACE_KEY := $(firstword $(shell (echo $(FLOORPLAN_KEY); cat $(GPLACE_INPUTS)) | sha1sum))
PLACE_KEY := $(firstword $(shell (echo $(GPLACE_KEY); cat $(PLACE_INPUTS)) | sha1sum))
CTS_KEY := $(firstword $(shell (echo $(PLACE_KEY); cat $(CTS_INPUTS)) | sha1sum))
GRT_KEY := $(firstword $(shell (echo $(CTS_KEY); cat $(GRT_INPUTS)) | sha1sum))
ROUTE_KEY := $(firstword $(shell (echo $(GRT_KEY) $(ROUTE_ROUND_END_ITERATION); cat $(ROUTE_INPUTS)) | sha1sum))
FINAL_KEY := $(firstword $(shell (echo $(ROUTE_KEY); cat $(FINAL_INPUTS)) | sha1sum))
VIEWS_KEY := $(firstword $(shell (echo $(FINAL_KEY); cat $(VIEWS_INPUTS)) | sha1sum))

.PHONY: synth floorplan gplace place cts grt route final views clock-report clock-report-final signoff check-floorplan \
  early-gplace check-floorplan-gplace check-floorplan-selftest check-place-selftest early signoff-rtl test \
  floorplan-size unit-cells design-json clean

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
gplace: $(STAMPS)/gplace-$(GPLACE_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
grt: $(STAMPS)/grt-$(GRT_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
final: $(STAMPS)/final-$(FINAL_KEY)
views: $(STAMPS)/views-$(VIEWS_KEY)

$(STAMPS)/synth-$(SYNTH_KEY):
	rm -rf $(STAMPS) $(RESULTS) $(REPORTS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(STAMPS) && touch $@

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/gplace-* $(STAMPS)/place-*
	$(ORFS) do-floorplan
	touch $@

# global placement, where CI stops. check_place.tcl fails the stage on an unmatched or missing
# constraint, an unconstrained endpoint, an illegal SRAM or an open supply pin, here and again after
# detailed placement.
$(STAMPS)/gplace-$(GPLACE_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/gplace-* $(STAMPS)/place-*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_3_check_place \
	  CHECK_ODB=$(GPLACED) CHECK_STAGE=global CHECK_REPORT=$(REPORTS)/3_3_check_place.txt $(CHECK_SDCS) > /dev/null
	cat $(REPORTS)/3_3_check_place.txt
	test "$$(tail -n 1 $(REPORTS)/3_3_check_place.txt)" = "0 failed"
	touch $@

$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/gplace-$(GPLACE_KEY)
	rm -f $(STAMPS)/place-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place \
	  CHECK_ODB=$(PLACED) CHECK_REPORT=$(REPORTS)/3_6_check_place.txt $(CHECK_SDCS) > /dev/null
	cat $(REPORTS)/3_6_check_place.txt
	test "$$(tail -n 1 $(REPORTS)/3_6_check_place.txt)" = "0 failed"
	touch $@

# clock tree with the post-CTS repair, held to the clock report. TRIAL_REPAIR_ITERATIONS in the environment
# bounds the setup repair for a trial run (flow/post_cts.tcl).
$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/place-$(PLACE_KEY)
	rm -f $(STAMPS)/cts-* $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/final-* $(STAMPS)/views-*
	$(ORFS) do-cts
	$(MAKE) --no-print-directory clock-report NUM_CORES=$(NUM_CORES)
	touch $@

clock-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=4_2_clock_report \
	  CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_SDC=$(CURDIR)/constraints/func.sdc \
	  CLOCK_REPORT=$(REPORTS)/4_clock_report.txt > /dev/null
	cat $(REPORTS)/4_clock_report.txt
	test "$$(tail -n 1 $(REPORTS)/4_clock_report.txt)" = "0 failed"

# global route, kept as a stage of its own so that its database outlives a detailed route that is stopped
$(STAMPS)/grt-$(GRT_KEY): $(STAMPS)/cts-$(CTS_KEY)
	rm -f $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/final-* $(STAMPS)/views-*
	$(ORFS) do-5_1_grt
	touch $@

# detailed route in rounds, and fill
# Detailed routing of this design took up to 80 GB of memory and swap together in run 25, against the
# machine's 48 GB, so the stage stops at once where memory and swap together are short of 96 GB.
# The first round is the flow's own detailed route, and each later one routes the database that the round
# before wrote (flow/route_round.tcl), until no violation is left or ROUTE_ROUNDS have run. A round that ends
# is logged under this stage's key, so a stage that was stopped goes on from the last round that ended.
ROUTE_MEMORY_GB = 96
ROUTE_ROUNDS = 8
ROUNDS = $(REPORTS)/5_2_route_rounds.txt
$(STAMPS)/route-$(ROUTE_KEY): $(STAMPS)/grt-$(GRT_KEY)
	awk '/^(MemTotal|SwapTotal):/ {total += $$2} END {if (total < $(ROUTE_MEMORY_GB) * 1048576) \
	  {print "route: memory and swap come to " int(total / 1048576) " GB, below $(ROUTE_MEMORY_GB) GB"; exit 1}}' /proc/meminfo
	rm -f $(STAMPS)/route-* $(STAMPS)/final-* $(STAMPS)/views-*
	if ! grep -qs '^$(ROUTE_KEY) ' $(ROUNDS); then \
	  $(ORFS) do-5_2_route || exit 1; \
	  echo "$(ROUTE_KEY) round 0: $$(grep -c '^violation type' $(REPORTS)/5_route_drc.rpt) violations" >> $(ROUNDS); \
	fi
	round=$$(grep -c '^$(ROUTE_KEY) ' $(ROUNDS)); \
	while [ $$round -le $(ROUTE_ROUNDS) ] && ! grep '^$(ROUTE_KEY) ' $(ROUNDS) | tail -n 1 | grep -q ': 0 violations'; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_round.tcl RUN_LOG_NAME_STEM=5_2_route_round_$$round \
	    ROUTE_KEY=$(ROUTE_KEY) ROUTE_ROUND=$$round ROUTE_ROUND_END_ITERATION=$(ROUTE_ROUND_END_ITERATION) > /dev/null || exit 1; \
	  round=$$((round + 1)); \
	done
	grep '^$(ROUTE_KEY) ' $(ROUNDS)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final database with its parasitics by corner, and the GDS
$(STAMPS)/final-$(FINAL_KEY): $(STAMPS)/route-$(ROUTE_KEY)
	rm -f $(STAMPS)/final-* $(STAMPS)/views-*
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

clock-report-final: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_2_clock_report \
	  CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SDC=$(CURDIR)/constraints/func.sdc \
	  CLOCK_SPEFS='$(foreach corner,slow fast,$(corner)=$(RESULTS)/6_final_$(corner).spef)' \
	  CLOCK_REPORT=$(REPORTS)/6_clock_report.txt > /dev/null
	cat $(REPORTS)/6_clock_report.txt
	test "$$(tail -n 1 $(REPORTS)/6_clock_report.txt)" = "0 failed"

# hand-off views: GDS, abstract, a Liberty model for each corner from a session of its own, the final
# netlist, SPEF for each corner and the constraints of each mode
VIEWS = $(WORK)/views
VIEW_CORNERS = slow typical fast
$(STAMPS)/views-$(VIEWS_KEY): $(STAMPS)/final-$(FINAL_KEY)
	rm -rf $(STAMPS)/views-* $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner \
	    VIEWS_DIR=$(VIEWS) VIEW_SDC=$(CURDIR)/constraints/func.sdc VIEW_CORNERS='$(VIEW_CORNERS)' \
	    VIEW_MODES='$(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc' > /dev/null || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	for corner in $(VIEW_CORNERS); do cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN)_$$corner.spef; done
	rm $(VIEWS)/func_without_drivers.sdc
	ls -l $(VIEWS)
	touch $@

# every stage whose inputs changed, then the sign-off command and the project's own checks, which
# scripts/checks.mk defines. The checks run whatever the command's verdict, and either failure fails.
include scripts/checks.mk
signoff: views
	-signoff run signoff/$(DESIGN).toml; echo $$? > $(WORK)/signoff.status
	$(MAKE) --no-print-directory checks NUM_CORES=$(NUM_CORES)
	test "$$(cat $(WORK)/signoff.status)" = 0

floorplan-size: synth
	SYNTH_ODB=$(RESULTS)/1_synth.odb openroad -exit -no_init -no_splash scripts/floorplan_size.tcl

unit-cells: synth
	python3 scripts/unit_cells.py $(RESULTS)/1_2_yosys.v

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_7_check_floorplan \
	  CHECK_ODB=$(PLACED) FLOORPLAN_ODB=$(FLOORPLANNED) CHECK_REPORT=$(REPORTS)/3_7_check_floorplan.txt \
	  CHAINS=stitched > /dev/null
	cat $(REPORTS)/3_7_check_floorplan.txt
	test "$$(tail -n 1 $(REPORTS)/3_7_check_floorplan.txt)" = "0 failed"

# each fault planted in a copy of the database or the constraints must make its check fail.
check-floorplan-selftest: place
	scripts/check_floorplan_selftest.sh $(PLACED) $(FLOORPLANNED) $(WORK)/selftest/floorplan \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_selftest

check-place-selftest: place
	scripts/check_place_selftest.sh $(PLACED) $(WORK)/selftest/place \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_9_selftest

early: place
	signoff run signoff/$(DESIGN).toml --early $(PLACED)

# the same two checks on the globally placed database, for CI
early-gplace: gplace
	signoff run signoff/$(DESIGN).toml --early $(GPLACED)

check-floorplan-gplace: gplace
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan \
	  CHECK_ODB=$(GPLACED) CHECK_STAGE=global FLOORPLAN_ODB=$(FLOORPLANNED) CHECK_REPORT=$(REPORTS)/3_3_check_floorplan.txt \
	  CHAINS=stitched > /dev/null
	cat $(REPORTS)/3_3_check_floorplan.txt
	test "$$(tail -n 1 $(REPORTS)/3_3_check_floorplan.txt)" = "0 failed"

signoff-rtl:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage

design-json:
	python3 scripts/update_design_json.py

# What CI runs: the flow stops at global placement, which the requirements ask of CI, and the checks read
# that database. The mutant run takes about 15 minutes on six threads, so it goes alongside the flow, which
# keeps to NUM_CORES threads. The self-tests of the two checks plant faults in copies of the placed
# database, and they stay out of CI because each fault costs a load of the whole database.
TEST_STEPS = signoff-rtl gplace early-gplace check-floorplan-gplace
test:
	@mkdir -p build; rm -f build/mutants.status; \
	( signoff run signoff/$(DESIGN).toml --only mutants --out build/signoff-mutants -j 6 > build/mutants.log 2>&1; \
	  echo $$? > build/mutants.status ) & \
	passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step passed"; \
	  else failed=$$((failed + 1)); echo "step $$step FAILED"; fi; \
	done; \
	wait; tail -n 12 build/mutants.log; \
	if [ "$$(cat build/mutants.status 2>/dev/null)" = 0 ] && grep -q '^PASS  mutants' build/mutants.log; then \
	  passed=$$((passed + 1)); echo "step mutants passed"; \
	else failed=$$((failed + 1)); echo "step mutants FAILED"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(WORK)
