BUILD := build
LEVELS := tme_bank tme_delivery tme_top
PARTITIONS := tme_bank tme_delivery
MUTANTS ?= 1

include tools/tools.mk

# the release that sign-off, the hand-off views and the project's checks take: every level's own
# layout in $(BUILD). The ECOs of release 1.1 (eco/, flow/eco_*.tcl, scripts/eco_*.py and
# signoff/*_eco1.toml) run with the Makefile of commit 31aa62d and are outside this build
RELEASE_BLOCKS := $(BUILD)/blocks
release_flow = $(BUILD)/$(1)/flow
release_config = $(1)
release_gds = $(call release_flow,$(1))/final/$(1).gds
RELEASE_TOP_GDS := $(call release_gds,tme_top)
RELEASE_TOP_FLOW := $(call release_flow,tme_top)

.DELETE_ON_ERROR:
# the views' stamps come from pattern rules; kept, so that a later call does not write the views again
.SECONDARY: $(foreach partition,$(PARTITIONS),$(foreach view,$(partition) $(partition)_slow $(partition)_typical $(partition)_fast,$(BUILD)/blocks/$(view).sha))
.PHONY: all ci test check-designs function early model signoff views handoff clean FORCE \
  $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-placed-$(level) \
    check-cases-$(level) abstract-$(level) views-$(level) route-$(level) picture-$(level) picture-routed-$(level) function-$(level) equivalence-$(level) early-$(level) check-floorplan-$(level) check-floorplan-cases-$(level))

all: $(foreach level,$(LEVELS),synth-$(level))

# rtl and bench files, as each level's design file lists them
design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d[sys.argv[2]] if sys.argv[2] == "files" else d["bench"]["files"]))' designs/$(1).json $(2))
$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(call design_list,$(level),files)))
SIMULATION_FILES := $(RTL_tme_top) $(call design_list,tme_top,bench) $(wildcard models/*.v)
SIMULATION_INCLUDE := tb

# every rtl and bench file of the repository is listed in the top's design file
check-designs:
	@missing=$$(for file in rtl/*.sv tb/*.sv; do grep -q "\"$$file\"" designs/tme_top.json || echo $$file; done); \
	  if [ -n "$$missing" ]; then echo "not in designs/tme_top.json: $$missing"; exit 1; fi

# content stamps
# a stamp holds the hashes of a stage's inputs and its command words, and is rewritten only when
# these change, so a stage runs again when an input's content changes and not when its date does
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# synthesis; the top's times its partitions by their routed slow views (the slow view also
# writes the copy build/blocks/PARTITION.lib that synthesis reads), so a clean build routes the
# partitions first
TOP_SYNTH_VIEWS = $(foreach partition,$(PARTITIONS),$(BUILD)/blocks/$(partition)_slow.lib)
CONSTRAINTS = constraints/$(1)_func.sdc constraints/$(1).sdc constraints/tme_derates.sdc
define synthesis_rules
$(BUILD)/$(1)/synth/inputs.sha: $(if $(filter tme_top,$(1)),$(TOP_SYNTH_VIEWS)) FORCE
	$$(call stamp,$(RTL_$(1)) $(call CONSTRAINTS,$(1)) tools/synth.tcl $(if $(filter tme_top,$(1)),$(TOP_SYNTH_VIEWS)),$(1) $(RTL_$(1)))
$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call synthesize,$(1),$(RTL_$(1)))
synth-$(1): $(BUILD)/$(1)/synth/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))


# what every layout script of a level reads besides its database and itself
LAYOUT_INPUTS = flow/common.tcl $(wildcard flow/settings_$(1).tcl) $(call CONSTRAINTS,$(1))

# layout stages up to detailed placement; each is a script in flow/ and a database named after it
STAGES := floorplan:1_1_floorplan macros:1_2_macros pins:1_3_pins taps:1_4_taps \
  scan_swap:2_1_scan_swap power:2_2_power place_initial:3_1_place_initial \
  scan_stitch:3_2_scan_stitch place:3_3_place_global resize:3_4_resize \
  detail_place:3_5_place_detail
stage_script = $(firstword $(subst :, ,$(1)))
stage_name = $(lastword $(subst :, ,$(1)))
define stage_rules
$(BUILD)/$(1)/flow/$(call stage_name,$(2)).sha: $(3) FORCE
	$$(call stamp,$(3) flow/$(call stage_script,$(2)).tcl $(call LAYOUT_INPUTS,$(1)),$(1) $(2))
$(BUILD)/$(1)/flow/$(call stage_name,$(2)).odb: $(BUILD)/$(1)/flow/$(call stage_name,$(2)).sha
	$$(call layout_stage,$(1),$(call stage_script,$(2)))
endef
define level_stages
$(eval previous := $(BUILD)/$(1)/synth/synth.v)
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(1),$(stage),$(previous)))$(eval previous := $(BUILD)/$(1)/flow/$(call stage_name,$(stage)).odb))
floorplan-$(1): $(BUILD)/$(1)/flow/2_2_power.odb
place-$(1): $(BUILD)/$(1)/flow/place_metrics.txt $(BUILD)/$(1)/flow/placed.v
$(BUILD)/$(1)/flow/place_metrics.sha: $(BUILD)/$(1)/flow/3_5_place_detail.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/flow/3_5_place_detail.odb flow/report.tcl $(call LAYOUT_INPUTS,$(1)),$(1) report)
$(BUILD)/$(1)/flow/place_metrics.txt: $(BUILD)/$(1)/flow/place_metrics.sha
	$$(call layout_stage,$(1),report)
	cp $(BUILD)/$(1)/flow/reports/place_metrics.txt $$@
$(BUILD)/$(1)/flow/placed.sha: $(BUILD)/$(1)/flow/3_5_place_detail.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/flow/3_5_place_detail.odb scripts/export_layout.tcl $(call LAYOUT_INPUTS,$(1)),$(1) export)
$(BUILD)/$(1)/flow/placed.v: $(BUILD)/$(1)/flow/placed.sha
	$$(call export_layout,$(1),3_5_place_detail)
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# the top's stream merges the partitions' layouts
STREAM_BLOCKS = $(if $(filter tme_top,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/flow/final/$(partition).gds $(BUILD)/blocks/$(partition).lef))

# clock tree, routing and fill; the top builds its tree as the scripted h-tree
ROUTE_STAGES = $(if $(filter tme_top,$(1)),htree,cts):4_1_cts global_route:5_1_global_route \
  detailed_route:5_2_route eco:5_3_eco fill:6_1_fill
define route_stages
$(eval previous := $(BUILD)/$(1)/flow/3_5_place_detail.odb)
$(foreach stage,$(call ROUTE_STAGES,$(1)),$(eval $(call stage_rules,$(1),$(stage),$(previous)))$(eval previous := $(BUILD)/$(1)/flow/$(call stage_name,$(stage)).odb))
route-$(1): $(BUILD)/$(1)/flow/final/$(1).gds
$(BUILD)/$(1)/flow/6_final.sha: $(BUILD)/$(1)/flow/6_1_fill.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/flow/6_1_fill.odb flow/final.tcl $(call LAYOUT_INPUTS,$(1)),$(1) final)
$(BUILD)/$(1)/flow/6_final.odb: $(BUILD)/$(1)/flow/6_final.sha
	mkdir -p $(BUILD)/$(1)/flow/final
	$$(call layout_stage,$(1),final)
$(BUILD)/$(1)/flow/final/$(1).sha: $(BUILD)/$(1)/flow/6_final.odb $(call STREAM_BLOCKS,$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/flow/6_final.odb $(BUILD)/$(1)/flow/final/$(1).def $(call STREAM_BLOCKS,$(1)) flow/stream.py,$(1) stream)
$(BUILD)/$(1)/flow/final/$(1).gds: $(BUILD)/$(1)/flow/final/$(1).sha
	$$(call stream,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call route_stages,$(level))))

# partition views for the top: from the placed partition for a first top floorplan, and one
# view a corner from the routed partition; the constraints leave out their driving cells here,
# since a timing view would count the clock port's driver into every arc
$(addprefix abstract-,$(PARTITIONS)): abstract-%: $(BUILD)/blocks/%.lib
$(BUILD)/blocks/%.sha: $(BUILD)/%/flow/3_5_place_detail.odb FORCE
	$(call stamp,$(BUILD)/$*/flow/3_5_place_detail.odb flow/abstract.tcl $(call LAYOUT_INPUTS,$*),$* abstract)
$(BUILD)/blocks/%.lib: $(BUILD)/blocks/%.sha
	$(call layout_stage,$*,abstract,SDC_NO_DRIVERS=1)
$(addprefix views-,$(PARTITIONS)): views-%: $(BUILD)/blocks/%_slow.lib $(BUILD)/blocks/%_typical.lib \
  $(BUILD)/blocks/%_fast.lib
$(BUILD)/blocks/%_slow.sha: $(BUILD)/%/flow/6_final.odb FORCE
	$(call stamp,$(BUILD)/$*/flow/6_final.odb flow/abstract_corner.tcl $(call LAYOUT_INPUTS,$*),$* abstract_corner slow)
$(BUILD)/blocks/%_slow.lib: $(BUILD)/blocks/%_slow.sha
	$(call layout_stage,$*,abstract_corner,SDC_NO_DRIVERS=1 ABSTRACT_CORNER=slow)
$(BUILD)/blocks/%_fast.sha: $(BUILD)/%/flow/6_final.odb FORCE
	$(call stamp,$(BUILD)/$*/flow/6_final.odb flow/abstract_corner.tcl $(call LAYOUT_INPUTS,$*),$* abstract_corner fast)
$(BUILD)/blocks/%_fast.lib: $(BUILD)/blocks/%_fast.sha
	$(call layout_stage,$*,abstract_corner,SDC_NO_DRIVERS=1 ABSTRACT_CORNER=fast)
$(BUILD)/blocks/%_typical.sha: $(BUILD)/%/flow/6_final.odb FORCE
	$(call stamp,$(BUILD)/$*/flow/6_final.odb flow/abstract_corner.tcl $(call LAYOUT_INPUTS,$*),$* abstract_corner typical)
$(BUILD)/blocks/%_typical.lib: $(BUILD)/blocks/%_typical.sha
	$(call layout_stage,$*,abstract_corner,SDC_NO_DRIVERS=1 ABSTRACT_CORNER=typical)

# a level's lef is written by its slow view
$(foreach level,$(LEVELS),$(BUILD)/blocks/$(level).lef): $(BUILD)/blocks/%.lef: $(BUILD)/blocks/%_slow.lib
	test -f $@

# the top is placed on the routed partitions' views, one a corner; the slow one also writes the
# lef and the liberty that the top's synthesis reads
$(BUILD)/tme_top/flow/1_1_floorplan.sha: $(foreach partition,$(PARTITIONS),$(BUILD)/blocks/$(partition)_slow.lib \
  $(BUILD)/blocks/$(partition)_typical.lib $(BUILD)/blocks/$(partition)_fast.lib)

# placed-design checks: constraints, macros and supplies
$(addprefix check-placed-,$(LEVELS)): check-placed-%: $(BUILD)/%/flow/3_5_place_detail.odb
	$(call check_placed,$*,,)

# each check of check_placed is seen to fail once on a planted fault
CASES := $(basename $(notdir $(wildcard tests/cases/placed_*)))
$(addprefix check-cases-,$(LEVELS)): check-cases-%: $(BUILD)/%/flow/3_5_place_detail.odb
	@for case in $(CASES); do \
	  if $(MAKE) --no-print-directory check-case-$*-$$case > /dev/null 2>&1; then \
	    echo "$$case: not caught"; exit 1; else echo "$$case: caught"; fi; \
	done
case_level = $(word 1,$(subst -, ,$(1)))
case_file = $(wildcard tests/cases/$(word 2,$(subst -, ,$(1))).*)
check-case-%:
	$(call check_placed,$(call case_level,$*),$(filter %.tcl,$(call case_file,$*)),_$(word 2,$(subst -, ,$*)),$(filter %.sdc,$(call case_file,$*)))

# picture of a placed level
$(addprefix picture-,$(LEVELS)): picture-%: $(BUILD)/%/flow/3_5_place_detail.odb
	$(call picture,$*)

# picture of a routed level: the script draws the wires and the cells apart, and the wires are
# blended over the cells and scaled down to the documents' width
IMAGE_TOOL := magick
ROUTED_PICTURE_WIDTH := 900
$(addprefix picture-routed-,$(LEVELS)): picture-routed-%: $(BUILD)/%/flow/6_final.odb
	$(call picture,$*,picture_routed)
	$(IMAGE_TOOL) $(BUILD)/$*/flow/$*_routed_cells.png $(BUILD)/$*/flow/$*_routed_wires.png \
	  -compose blend -define compose:args=55,45 -composite -resize $(ROUTED_PICTURE_WIDTH)x -colors 64 \
	  $(BUILD)/$*/flow/$*_routed.png

# equivalence of a level's last netlist against its rtl: the placed one where the level was
# placed, else the synthesized one
$(addprefix equivalence-,$(LEVELS)): equivalence-%: $(BUILD)/%/synth/synth.v
	$(call equivalence,$*,$(if $(wildcard $(BUILD)/$*/flow/placed.v),$(BUILD)/$*/flow/placed.v,$(BUILD)/$*/synth/synth.v),$(RTL_$*))

# sign-off of the constraints and taps before routing: a level on its placed def, else on its
# synthesized netlist
$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/synth/synth.v
	$(SIGNOFF) run signoff/$*.toml --early $(if $(wildcard $(BUILD)/$*/flow/placed.def),$(BUILD)/$*/flow/placed.def,$(BUILD)/$*/synth/synth.v)

# continuous integration
# each step runs even when an earlier one failed, and the last line counts them
comma := ,
# the top's mutants are drawn over the RTL of every level, so CI runs them, and coverage since
# the freeze, at the top alone; each draw takes about 25 minutes
ONLY := lock,design,bench
ONLY_tme_top := $(ONLY),coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)
# the levels of a step run side by side; the top is synthesized without its partitions' views,
# so that CI routes no partition
CI_JOBS ?= 3
CI_STEPS := check-designs function place-tme_bank check-placed-tme_bank check-cases-tme_bank equivalence-tme_bank early \
  check-floorplan-tme_bank check-floorplan-cases-tme_bank
ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j $(CI_JOBS) -O $$step TOP_SYNTH_VIEWS=; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "step $$step $$result in $$(($$(date +%s) - start)) s"; done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

function: $(addprefix function-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

# each level's release configuration
$(addprefix function-,$(LEVELS)): function-%:
	$(SIGNOFF) run signoff/$(call release_config,$*).toml --only $(or $(ONLY_$*),$(ONLY))

test: ci

# floorplan and scan targets of a placed level, and the check seen to fail on its cases
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/flow/3_5_place_detail.odb
	$(call check_floorplan,$*,,)

FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)
$(addprefix check-floorplan-cases-,$(LEVELS)): check-floorplan-cases-%: $(BUILD)/%/flow/3_5_place_detail.odb
	@for case in $(FLOORPLAN_CASES); do \
	  if $(MAKE) --no-print-directory check-floorplan-case-$*-$$(basename $$case .tcl) > /dev/null 2>&1; then \
	    echo "$$case: not caught"; exit 1; else echo "$$case: caught"; fi; \
	done
check-floorplan-case-%:
	$(call check_floorplan,$(call case_level,$*),tests/cases/$(word 2,$(subst -, ,$*)).tcl,_$(word 2,$(subst -, ,$*)))

# four-state simulation of one bench run: make simulate-TEST; simulate-bench runs every run of
# the top's design file
.PHONY: simulate-bench simulate-arguments
simulate-bench:
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/tme_top.json | { \
	  while read arguments; do \
	    if $(MAKE) --no-print-directory simulate-arguments ARGUMENTS="$$arguments" > /dev/null 2>&1; then \
	      echo "CHECK simulate:$$arguments PASS"; else echo "CHECK simulate:$$arguments FAIL"; failed=1; fi; \
	  done; test -z "$$failed"; }
simulate-arguments:
	$(call simulate,$(ARGUMENTS))
simulate-%:
	$(call simulate,+test=$*)

# one run of a partition's design bench: make simulate-bank-TEST or simulate-delivery-TEST
simulate-bank-%:
	$(call simulate_level,tme_bank,+test=$* +seed=7,$(BUILD)/simulation/bank_$*.log)
simulate-delivery-%:
	$(call simulate_level,tme_delivery,+test=$* +seed=7,$(BUILD)/simulation/delivery_$*.log)

# inserts that get through while lookups rotate over three, four and five occupied sets of one
# bank, for seeds 1 to 8: the spread runs, whose inserts go to sets with room, and the hot_sets run,
# whose lookups read the way-0 word of four and five sets, or every word of four sets, while
# inserts go to empty sets or to the way beside an entry. Each run fails under its floor of 250
# inserts per 1000 cycles where no insert needs a read, else 125, and this target fails with it or
# on a log without figure lines; it prints the range of each figure line over the seeds, with the
# lookups that the bank's holds leave
HOT_SETS := three_sets four_sets five_sets hot_sets
HOT_SETS_SEEDS := 1 2 3 4 5 6 7 8
HOT_SETS_LOGS := $(foreach run,$(HOT_SETS),$(foreach seed,$(HOT_SETS_SEEDS),$(BUILD)/simulation/hot_sets/$(run)+$(seed).log))
.PHONY: hot-sets
hot-sets: $(HOT_SETS_LOGS)
	@for run in $(HOT_SETS); do \
	  for seed in $(HOT_SETS_SEEDS); do \
	    grep -q ' inserts per 1000 cycles' $(BUILD)/simulation/hot_sets/$$run+$$seed.log || { echo "$$run, seed $$seed: no figure line"; exit 1; }; done; \
	  for seed in $(HOT_SETS_SEEDS); do \
	    sed -n 's/^\([0-9]* hot sets ([a-z0-9, ]*)\):.* \([0-9]*\) inserts per 1000 cycles.* \([0-9]*\) lookups per 1000 cycles$$/\1:\2:\3/p' \
	      $(BUILD)/simulation/hot_sets/$$run+$$seed.log; done \
	  | awk -F: -v run=$$run -v seeds="$(firstword $(HOT_SETS_SEEDS)) to $(lastword $(HOT_SETS_SEEDS))" \
	    '!($$1 in low) { order[++lines] = $$1; low[$$1] = $$2; high[$$1] = $$2; least[$$1] = $$3; most[$$1] = $$3 } \
	     { if ($$2 < low[$$1]) low[$$1] = $$2; if ($$2 > high[$$1]) high[$$1] = $$2; \
	       if ($$3 < least[$$1]) least[$$1] = $$3; if ($$3 > most[$$1]) most[$$1] = $$3 } \
	     END { for (i = 1; i <= lines; i++) printf "%s, %s: %d to %d inserts and %d to %d lookups per 1000 cycles over seeds %s\n", \
	       run, order[i], low[order[i]], high[order[i]], least[order[i]], most[order[i]], seeds }'; \
	done
$(BUILD)/simulation/hot_sets/%.log: FORCE
	$(call simulate_level,tme_bank,+test=$(word 1,$(subst +, ,$*)) +seed=$(word 2,$(subst +, ,$*)),$@)

# protocol models
model:
	$(MAKE) -C model

# full sign-off: every level rebuilt to its gds, the hand-off views, the sign-off command on each
# level, the two partitions side by side and then the top alone (at ten jobs its run needed
# 47.6 GB of the machine's 48, so it takes eight), then the project's own checks and the cases that each must fail on; every
# step runs, and the target fails at the end if any step failed
SIGNOFF_JOBS ?= 8
SIGNOFF_PARTITION_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_STEPS := views project-checks project-check-cases flat-timing flat-timing-cases check-clock-targets \
  check-clock-target-cases
signoff_level = start=$$(date +%s); \
  if $(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result="exit 0"; \
  else result=FAILED; fi; echo "sign-off of $(1) $$result in $$(($$(date +%s) - start)) s" > $(SIGNOFF_LOGS)/$(1).result
signoff: views
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	$(foreach partition,$(PARTITIONS),{ $(call signoff_level,$(call release_config,$(partition)),$(SIGNOFF_PARTITION_JOBS)); } & ) wait; \
	$(call signoff_level,$(call release_config,tme_top),$(SIGNOFF_JOBS)); \
	failed=""; for config in $(foreach level,$(LEVELS),$(call release_config,$(level))); do \
	  tail -n 1 $(SIGNOFF_LOGS)/$$config.log; cat $(SIGNOFF_LOGS)/$$config.result; \
	  grep -q "exit 0" $(SIGNOFF_LOGS)/$$config.result || failed="$$failed $$config"; done; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "step $$step passed"; \
	  else echo "step $$step FAILED"; failed="$$failed $$step"; fi; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# flat timing across both levels in both modes at the slow and the fast corner, each summary
# checked line by line, and the clock and hold-cell targets checked on the functional one; the
# cases tighten the limits or edit the shift summaries and must fail
FLAT := $(BUILD)/flat
FLAT_INPUTS := $(foreach level,$(LEVELS),$(call release_flow,$(level))/6_final.odb) scripts/flat_timing.tcl \
  constraints/tme_top.sdc constraints/tme_derates.sdc
FLAT_SUMMARIES := $(FLAT)/flat_slow.txt $(FLAT)/flat_fast.txt $(FLAT)/flat_shift_slow.txt \
  $(FLAT)/flat_shift_fast.txt
.PHONY: flat-timing flat-timing-cases check-clock-targets check-clock-target-cases
flat-timing: $(FLAT_SUMMARIES)
	CHECK_FLAT=$(FLAT) tclsh scripts/check_flat_timing.tcl
$(FLAT)/flat_slow.txt $(FLAT)/flat_fast.txt: $(FLAT)/flat_%.txt: $(FLAT_INPUTS) constraints/tme_top_func.sdc
	$(call flat_timing,$*,func,flat_$*)
$(FLAT)/flat_shift_slow.txt $(FLAT)/flat_shift_fast.txt: $(FLAT)/flat_shift_%.txt: $(FLAT_INPUTS) \
  constraints/tme_top_shift.sdc
	$(call flat_timing,$*,shift,flat_shift_$*)
FLAT_CASES := $(wildcard tests/cases/flat_*.awk)
flat-timing-cases: $(FLAT_SUMMARIES)
	@test -n "$(FLAT_CASES)" || { echo "no flat timing case in tests/cases"; exit 1; }
	@mkdir -p $(FLAT)/cases/base
	@cp $(FLAT_SUMMARIES) $(FLAT)/cases/base/
	@CHECK_FLAT=$(FLAT)/cases/base tclsh scripts/check_flat_timing.tcl \
	  | awk '$$3 == "FAIL" && $$2 != "summary" { print $$2 }' | sort > $(FLAT)/cases/base.txt
	@for case in $(FLAT_CASES); do name=$$(basename $$case .awk); folder=$(FLAT)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp $(FLAT_SUMMARIES) $$folder/; \
	  for corner in slow fast; do \
	    awk -f $$case $(FLAT)/flat_shift_$$corner.txt > $$folder/flat_shift_$$corner.txt; done; \
	  CHECK_FLAT=$$folder tclsh scripts/check_flat_timing.tcl > $$folder/check.log; \
	  grep -q "^CHECK summary " $$folder/check.log || { echo "$$case: the run failed without a verdict"; exit 1; }; \
	  caught=$$(awk '$$3 == "FAIL" && $$2 != "summary" { print $$2 }' $$folder/check.log | sort \
	    | comm -13 $(FLAT)/cases/base.txt - | tr '\n' ' '); \
	  if [ -n "$$caught" ]; then echo "$$case: caught, $$caught"; else echo "$$case: not caught"; exit 1; fi; done
CLOCK_TARGET_ENV = CHECK_RESULTS="$(foreach level,$(LEVELS),$(call release_flow,$(level)))" \
  CHECK_TAPS=$(RELEASE_TOP_FLOW)/reports/htree_taps_6_final.txt CHECK_FLAT=$(FLAT)
check-clock-targets: $(FLAT_SUMMARIES)
	$(CLOCK_TARGET_ENV) tclsh scripts/check_clock_targets.tcl
CLOCK_TARGET_CASES := $(wildcard tests/cases/clock_limits_*.txt)
check-clock-target-cases: $(FLAT_SUMMARIES)
	@test -n "$(CLOCK_TARGET_CASES)" || { echo "no clock target case in tests/cases"; exit 1; }
	@for case in $(CLOCK_TARGET_CASES); do \
	  if $(CLOCK_TARGET_ENV) CHECK_LIMITS="$$(cat $$case)" tclsh scripts/check_clock_targets.tcl > /dev/null; then \
	    echo "$$case: not caught"; exit 1; else echo "$$case: caught"; fi; done

# hand-off views of every level: gds, lef, liberty of each corner, netlist, parasitics of each
# corner, placement and constraints; the top's own views are written one corner a session, like
# the partitions'; the kit's extraction rules hold one corner, so the three parasitics files are
# one extraction under each corner's name
VIEWS := $(BUILD)/views
handoff: views
views: $(foreach level,$(LEVELS),$(call release_gds,$(level))) \
  $(foreach level,$(LEVELS),$(foreach corner,slow typical fast,$(RELEASE_BLOCKS)/$(level)_$(corner).lib))
	rm -rf $(VIEWS)
	$(foreach level,$(LEVELS),mkdir -p $(VIEWS)/$(level) && \
	  cp $(call release_gds,$(level)) $(foreach kind,v def,$(call release_flow,$(level))/final/$(level).$(kind)) \
	    $(RELEASE_BLOCKS)/$(level).lef $(foreach corner,slow typical fast,$(RELEASE_BLOCKS)/$(level)_$(corner).lib) \
	    constraints/$(level)*.sdc constraints/tme_derates.sdc $(VIEWS)/$(level)/ && \
	  $(foreach corner,slow typical fast,cp $(call release_flow,$(level))/final/$(level).spef \
	    $(VIEWS)/$(level)/$(level)_$(corner).spef &&)) true
	ls -l $(VIEWS)/*
$(foreach corner,slow typical fast,$(RELEASE_BLOCKS)/tme_top_$(corner).sha): $(RELEASE_BLOCKS)/tme_top_%.sha: \
  $(RELEASE_TOP_FLOW)/6_final.odb FORCE
	$(call stamp,$(RELEASE_TOP_FLOW)/6_final.odb $(foreach partition,$(PARTITIONS),$(foreach corner,slow typical fast,$(RELEASE_BLOCKS)/$(partition)_$(corner).lib)) flow/abstract_corner.tcl $(call LAYOUT_INPUTS,tme_top),tme_top abstract_corner $*)
$(foreach corner,slow typical fast,$(RELEASE_BLOCKS)/tme_top_$(corner).lib): $(RELEASE_BLOCKS)/tme_top_%.lib: \
  $(RELEASE_BLOCKS)/tme_top_%.sha
	$(call layout_stage,tme_top,abstract_corner,SDC_NO_DRIVERS=1 ABSTRACT_CORNER=$*)

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/blocks $(VIEWS) $(BUILD)/simulation $(FLAT)

FORCE:

# scan shift through every chain of each level's last netlist, the routed one where it exists
SCAN_FOLDER := $(BUILD)/scan_shift
SCAN_CHAINS_tme_bank := 4
SCAN_CHAINS_tme_delivery := 4
SCAN_CHAINS_tme_top := 25
SCAN_DEFINES_tme_top := SCAN_APB_CLOCK
SCAN_ARGUMENTS_tme_top := +apb_chain=24
last_netlist = $(firstword $(wildcard $(call release_flow,$(1))/final/$(1).v) $(BUILD)/$(1)/flow/placed.v)
SCAN_NETLIST_tme_bank ?= $(call last_netlist,tme_bank)
SCAN_NETLIST_tme_delivery ?= $(call last_netlist,tme_delivery)
SCAN_NETLIST_tme_top ?= $(call last_netlist,tme_top)
SCAN_NETLISTS_tme_top = $(SCAN_NETLIST_tme_top) $(SCAN_NETLIST_tme_bank) $(SCAN_NETLIST_tme_delivery)
.PHONY: scan-shift scan-shift-cases $(addprefix scan-shift-,$(LEVELS))
scan-shift: $(addprefix scan-shift-,$(LEVELS))
$(SCAN_FOLDER)/cells.v:
	$(call cell_models)
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: $(SCAN_FOLDER)/cells.v
	$(call scan_shift,$*$(SCAN_RUN),$(or $(SCAN_NETLISTS_$*),$(SCAN_NETLIST_$*)),$(SCAN_CHAINS_$*),SCAN_LEVEL=$* $(SCAN_DEFINES_$*),$(SCAN_EDIT),$(SCAN_ARGUMENTS_$*))

# each case is seen to fail on the bank: an edit of its netlist, or a claim of chains
SCAN_CASES := $(wildcard tests/cases/scan_*.awk tests/cases/scan_*.mk)
scan-shift-cases: $(SCAN_FOLDER)/cells.v
	@test -n "$(SCAN_CASES)" || { echo "no scan shift case in tests/cases"; exit 1; }
	@for case in $(SCAN_CASES); do name=$$(basename $$case); \
	  case $$case in *.awk) edit="SCAN_EDIT=$$case"; extra="" ;; *) edit=""; extra="-f $$case" ;; esac; \
	  if $(MAKE) --no-print-directory -f Makefile $$extra scan-shift-tme_bank SCAN_RUN=_$${name%.*} $$edit > /dev/null 2>&1; \
	  then echo "$$case: not caught"; exit 1; fi; \
	  log=$(SCAN_FOLDER)/tme_bank_$${name%.*}/simulation.log; \
	  grep -q "CHECK summary FAIL" $$log || { echo "$$case: the run failed without a verdict"; exit 1; }; \
	  echo "$$case: caught, $$(grep -h '^CHECK .* FAIL' $$log | cut -d' ' -f2 | tr '\n' ' ')"; \
	done

# control outputs known after both resets, in a four-state run of the top's rtl; each case is an
# rtl patch, applied to a copy, that the check must fail on
XCHECK_FOLDER := $(BUILD)/xcheck
XCHECK_ROOT ?= $(abspath .)
XCHECK_RUN ?= rtl
XCHECK_CASES := $(wildcard tests/cases/xcheck_*.patch)
.PHONY: xcheck xcheck-cases
xcheck:
	$(call xcheck,$(XCHECK_FOLDER)/$(XCHECK_RUN),$(XCHECK_ROOT))
xcheck-cases:
	@test -n "$(XCHECK_CASES)" || { echo "no four-state case in tests/cases"; exit 1; }
	@for case in $(XCHECK_CASES); do name=$$(basename $$case .patch); copy=$(abspath $(XCHECK_FOLDER))/copy_$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  patch -s -d $$copy -p1 < $$case || { echo "$$case: does not apply"; exit 1; }; \
	  if $(MAKE) --no-print-directory xcheck XCHECK_ROOT=$$copy XCHECK_RUN=$$name > /dev/null 2>&1; then \
	    echo "$$case: not caught"; exit 1; fi; \
	  grep -q "CHECK xcheck FAIL" $(XCHECK_FOLDER)/$$name/simulation.log || { echo "$$case: the run failed without a verdict"; exit 1; }; \
	  echo "$$case: caught, $$(grep -h '^CHECK xcheck:.* FAIL' $(XCHECK_FOLDER)/$$name/simulation.log | cut -d' ' -f2 | tr '\n' ' ')"; \
	done

# presetn against the readies of the input ports and the accepts behind them, on the top's
# synthesized netlist; each case in tests/cases edits that netlist, and a netlist that does not
# exist stands for a missing one: every case must fail a check that the netlist itself passes
RESET_PATHS_FOLDER := $(BUILD)/reset_paths
RESET_PATHS_NETLIST := $(BUILD)/tme_top/synth/synth.v
RESET_PATHS_CASES := $(wildcard tests/cases/reset_paths_*.awk)
.PHONY: check-reset-paths check-reset-paths-cases check-reset-paths-case
check-reset-paths: $(RESET_PATHS_NETLIST)
	$(call reset_paths,$(RESET_PATHS_FOLDER)/netlist,$(RESET_PATHS_NETLIST))
check-reset-paths-case:
	$(call reset_paths,$(RESET_PATHS_FOLDER)/$(CASE_NAME),$(RESET_PATHS_FOLDER)/$(CASE_NAME)/synth.v)
check-reset-paths-cases: $(RESET_PATHS_NETLIST)
	@test -n "$(RESET_PATHS_CASES)" || { echo "no reset path case in tests/cases"; exit 1; }
	@$(MAKE) --no-print-directory check-reset-paths > /dev/null 2>&1; \
	  grep -h "^CHECK .* FAIL" $(RESET_PATHS_FOLDER)/netlist/check.log | cut -d' ' -f2 | sort > $(RESET_PATHS_FOLDER)/base.txt
	@for case in $(RESET_PATHS_CASES) missing_netlist; do name=$$(basename $$case .awk); folder=$(RESET_PATHS_FOLDER)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if [ -f $$case ]; then awk -f $$case $(RESET_PATHS_NETLIST) > $$folder/synth.v; fi; \
	  if $(MAKE) --no-print-directory check-reset-paths-case CASE_NAME=$$name > /dev/null 2>&1; then \
	    echo "$$case: not caught"; exit 1; fi; \
	  grep -q "^CHECK summary FAIL" $$folder/check.log || { echo "$$case: the run failed without a verdict"; exit 1; }; \
	  caught=$$(grep -h "^CHECK .* FAIL" $$folder/check.log | cut -d' ' -f2 | grep -vx summary | sort \
	    | comm -13 $(RESET_PATHS_FOLDER)/base.txt - | tr '\n' ' '); \
	  if [ -n "$$caught" ]; then echo "$$case: caught, $$caught"; else echo "$$case: not caught"; exit 1; fi; done

# targets of the specification that the sign-off command does not measure: hold cells of each
# routed level, SLVT share of each level, the top's channels and the latency; each check runs on
# a level's last database, the hold check on its routed one, and is seen to fail on its cases
TARGET_FOLDER := $(BUILD)/targets
last_database = $(firstword $(wildcard $(call release_flow,$(1))/6_final.odb) $(BUILD)/$(1)/flow/3_5_place_detail.odb)
$(foreach level,$(LEVELS),$(eval DATABASE_$(level) ?= $(call last_database,$(level))))
$(foreach level,$(LEVELS),$(eval ROUTED_$(level) ?= $(call release_flow,$(level))/6_final.odb))
LATENCY_LOG ?= $(BUILD)/simulation/test_latency.log
.PHONY: check-targets check-target-cases check-hold-cells check-slvt check-channels check-latency \
  $(addprefix check-hold-cells-,$(LEVELS)) $(addprefix check-slvt-,$(LEVELS))
check-targets: check-hold-cells check-slvt check-channels check-latency
check-hold-cells: $(addprefix check-hold-cells-,$(LEVELS))
$(addprefix check-hold-cells-,$(LEVELS)): check-hold-cells-%:
	$(call target_check,hold_cells_$*$(CASE_NAME),scripts/check_hold_cells.tcl,$(ROUTED_$*),$(CASE_HOOK))
check-slvt: $(addprefix check-slvt-,$(LEVELS))
$(addprefix check-slvt-,$(LEVELS)): check-slvt-%:
	$(call target_check,slvt_$*$(CASE_NAME),scripts/check_slvt.tcl,$(DATABASE_$*),$(CASE_HOOK))
check-channels:
	$(call target_check,channels$(CASE_NAME),scripts/check_channels.tcl,$(DATABASE_tme_top),$(CASE_HOOK))
check-latency: simulate-latency
	tclsh scripts/check_latency.tcl $(LATENCY_LOG)

# a case is caught when its run fails a check that the same run without it passes
TARGET_CASES := $(wildcard tests/cases/hold_cells_*.tcl tests/cases/slvt_*.tcl tests/cases/channel_*.tcl)
case_target = $(if $(filter hold_cells_%,$(1)),check-hold-cells-tme_bank,$(if $(filter slvt_%,$(1)),check-slvt-tme_bank,check-channels))
check-target-cases:
	@test -n "$(TARGET_CASES)" -a -n "$(wildcard tests/cases/latency_*.txt)" || { echo "no target case in tests/cases"; exit 1; }
	@mkdir -p $(TARGET_FOLDER)
	@$(foreach case,$(TARGET_CASES),name=$(basename $(notdir $(case))); target=$(call case_target,$(notdir $(case))); \
	  $(MAKE) -s --no-print-directory $$target 2> /dev/null | grep " FAIL " | cut -d' ' -f2 | sort > $(TARGET_FOLDER)/base_$$name.txt; \
	  $(MAKE) -s --no-print-directory $$target CASE_HOOK=$(case) CASE_NAME=_$$name 2> /dev/null | grep " FAIL " | cut -d' ' -f2 | sort \
	    > $(TARGET_FOLDER)/case_$$name.txt; \
	  caught=$$(comm -13 $(TARGET_FOLDER)/base_$$name.txt $(TARGET_FOLDER)/case_$$name.txt | tr '\n' ' '); \
	  if [ -n "$$caught" ]; then echo "$(case): caught, $$caught"; else echo "$(case): not caught"; exit 1; fi;)
	@for case in tests/cases/latency_*.txt; do \
	  if tclsh scripts/check_latency.tcl $$case > /dev/null; then echo "$$case: not caught"; exit 1; \
	  else echo "$$case: caught"; fi; done

# pin order and positions of the routed top for the documents, from its final def; the run that
# wrote the def is named on the command line. Each case in tests/cases is a faulty def, and a
# path that does not exist stands for a missing one: the generator must refuse every one
PIN_TABLE_RUN ?=
PIN_TABLE_FOLDER := $(BUILD)/pin_table
PIN_TABLE_CASES := $(wildcard tests/cases/pin_table_*.def)
.PHONY: pin-table pin-table-cases
pin-table:
	@test -n "$(PIN_TABLE_RUN)" || { echo "name the run of the def: make pin-table PIN_TABLE_RUN=NAME"; exit 1; }
	python3 scripts/pin_table.py $(BUILD)/tme_top/flow/final/tme_top.def --run $(PIN_TABLE_RUN) --out doc/pins.rst
pin-table-cases:
	@test -n "$(PIN_TABLE_CASES)" || { echo "no pin table case in tests/cases"; exit 1; }
	@mkdir -p $(PIN_TABLE_FOLDER)
	@for case in $(PIN_TABLE_CASES) $(PIN_TABLE_FOLDER)/missing.def; do name=$$(basename $$case .def); \
	  if python3 scripts/pin_table.py $$case --run case --out $(PIN_TABLE_FOLDER)/$$name.rst \
	    > $(PIN_TABLE_FOLDER)/$$name.log 2>&1; then echo "$$case: not caught"; exit 1; fi; \
	  grep -q "^pin_table: " $(PIN_TABLE_FOLDER)/$$name.log || { echo "$$case: the run failed without a verdict"; exit 1; }; \
	  echo "$$case: caught, $$(cat $(PIN_TABLE_FOLDER)/$$name.log)"; done

# every endpoint of each level's hand-off netlist timed in both modes by OpenSTA, a timer outside
# the flow, from the views' constraints; the case holds the scan enable at 1 in the bank's shift
# mode, as release 1.1 did, and must fail
VIEWS_TIMED_FOLDER := $(BUILD)/views_timed
VIEWS_TIMED_CASES := $(wildcard tests/cases/views_timed_*.sdc)
views_timed = mkdir -p $(VIEWS_TIMED_FOLDER) && CHECK_VIEWS=$(VIEWS) CHECK_LEVEL=$(1) CHECK_MODE=$(2) \
  CHECK_OUT=$(VIEWS_TIMED_FOLDER) FLOW_HOME=$(FLOW_HOME) $(3) sta -exit -no_splash scripts/check_views_timed.tcl \
  2>&1 | grep '^CHECK' > $(VIEWS_TIMED_FOLDER)/$(1)_$(2)$(4).txt
.PHONY: check-views-timed check-views-timed-cases
check-views-timed:
	@failed=0; for level in $(LEVELS); do for mode in func shift; do \
	  $(call views_timed,$${level},$${mode}); cat $(VIEWS_TIMED_FOLDER)/$${level}_$$mode.txt; \
	  grep -q '^CHECK summary PASS' $(VIEWS_TIMED_FOLDER)/$${level}_$$mode.txt || failed=1; done; done; test $$failed -eq 0
check-views-timed-cases:
	@test -n "$(VIEWS_TIMED_CASES)" || { echo "no timed views case in tests/cases"; exit 1; }
	@for case in $(VIEWS_TIMED_CASES); do name=$$(basename $$case .sdc); \
	  $(call views_timed,tme_bank,shift,CHECK_SDC=$$case,_$$name); result=$(VIEWS_TIMED_FOLDER)/tme_bank_shift_$$name.txt; \
	  grep -q '^CHECK summary ' $$result || { echo "$$case: the run failed without a verdict"; exit 1; }; \
	  if grep -q '^CHECK tme_bank:shift FAIL' $$result; then echo "$$case: caught, $$(grep '^CHECK tme_bank:shift FAIL' $$result)"; \
	  else echo "$$case: not caught"; exit 1; fi; done

# proofs on the delivery partition's verdict queue under a sender of 32 credits: that the read
# and write pointers stay within 0 to 30 and that no entry is written and read in one cycle, and
# covers that reach a full queue, the wrap of each pointer and a push beside a refill. Its case
# gives the sender 33 credits and must end in a counterexample from reset
PROOF_FOLDER := $(BUILD)/proofs
.PHONY: prove-delivery-queue prove-delivery-queue-cases prove-delivery-queue-case
prove-delivery-queue:
	$(call proof,delivery_queue,prove,$(PROOF_FOLDER))
	$(call proof,delivery_queue,cover,$(PROOF_FOLDER))
prove-delivery-queue-case:
	$(call proof,delivery_queue,credits_33,$(PROOF_FOLDER))
prove-delivery-queue-cases:
	@if $(MAKE) --no-print-directory prove-delivery-queue-case > /dev/null 2>&1; then \
	  echo "credits_33: not caught"; exit 1; fi; \
	  log=$(PROOF_FOLDER)/delivery_queue_credits_33.log; \
	  grep -qs "^FAIL" $(PROOF_FOLDER)/delivery_queue_credits_33/status && grep -q " summary: counterexample trace: " $$log \
	    || { echo "credits_33: the run failed without a counterexample"; exit 1; }; \
	  echo "credits_33: caught, $$(sed -n 's/.* summary: *\(failed assertion .*\)/\1/p' $$log | tr '\n' ' ')"

# the project's own checks beside the sign-off command, and the cases that each is seen to fail on
.PHONY: project-checks project-check-cases
project-checks: scan-shift xcheck check-targets simulate-bench check-views-timed check-reset-paths \
  prove-delivery-queue
project-check-cases: scan-shift-cases xcheck-cases check-target-cases pin-table-cases check-reset-paths-cases check-views-timed-cases \
  prove-delivery-queue-cases

# picture of the release's merged top for the documents: its partitions' cells, memories and
# wires beside the top's own, drawn from the streamed layout
.PHONY: picture-release
picture-release: $(RELEASE_TOP_GDS)
	$(PYTHON_EXE) flow/picture_merged.py --gds $(RELEASE_TOP_GDS) --layers $(KIT)/KLayout/asap7.lyp \
	  --width $(ROUTED_PICTURE_WIDTH) --out $(BUILD)/tme_top/tme_top_merged.png

# every run of both levels' design files in the source tree SOURCE_ROOT (the checkout by
# default), one line each
SOURCE_ROOT ?= .
SOURCE_RUNS = $(BUILD)/source_runs/$(if $(filter .,$(SOURCE_ROOT)),checkout,$(subst /,_,$(SOURCE_ROOT)))
.PHONY: simulate-source simulate-source-run
simulate-source:
	@mkdir -p $(SOURCE_RUNS)
	@failed=0; for level in tme_bank tme_top; do \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SOURCE_ROOT)/designs/$$level.json \
	  > $(SOURCE_RUNS)/runs_$$level.txt || exit 1; \
	  while read arguments; do start=$$(date +%s); \
	    if $(MAKE) --no-print-directory simulate-source-run LEVEL=$$level ARGUMENTS="$$arguments" > /dev/null 2>&1; then result=PASS; \
	    else result=FAIL; failed=1; fi; \
	    echo "CHECK simulate:$$level:$$arguments $$result in $$(($$(date +%s) - start)) s"; \
	  done < $(SOURCE_RUNS)/runs_$$level.txt; done; test $$failed -eq 0
simulate-source-run:
	$(call simulate_source,$(LEVEL),$(SOURCE_ROOT),$(ARGUMENTS),$(SOURCE_RUNS)/$(LEVEL)_$(subst +,,$(subst =,_,$(subst $(space),_,$(ARGUMENTS)))).log)
