# tools and their settings
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
# each level is built at the thread count of its recorded runs, since the placer and the router
# repeat exactly only at a fixed count; THREADS given on make's command line overrides it
LEVEL_THREADS_tme_bank := 6
LEVEL_THREADS_tme_delivery := 4
LEVEL_THREADS_tme_top := 8
level_threads = $(if $(filter command line,$(origin THREADS)),$(THREADS),$(or $(LEVEL_THREADS_$(1)),$(THREADS)))
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
PICTURE_TOOL := openroad
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# synthesis of level $(1) from its rtl files $(2)
define synthesize
	mkdir -p $(BUILD)/$(1)/synth
	FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(call level_threads,$(1)) FLOW_BLOCKS=$(BUILD)/blocks \
	  $(SYNTHESIS_TOOL) --run-record $(BUILD)/$(1)/synth/record.txt \
	  tools/synth.tcl $(1) $(BUILD)/$(1)/synth constraints/$(1)_func.sdc $(2) \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|^cells\|^worst slack" $(BUILD)/$(1)/synth/synth.log
	awk '$$3 ~ /_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) fast += $$1 } \
	  END { printf "cells %d\nslvt_cells %d\nslvt_share %.4f\n", cells, fast, fast / cells }' \
	  $(BUILD)/$(1)/synth/cell_usage.txt | tee $(BUILD)/$(1)/synth/counts.txt
endef

# one layout stage of level $(1): the script flow/$(2).tcl, with more settings $(3)
FLOW_ENV = FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1)/flow FLOW_HOME=$(FLOW_HOME) \
  FLOW_THREADS=$(call level_threads,$(1)) FLOW_SDC=constraints/$(1)_func.sdc \
  FLOW_NETLIST=$(BUILD)/$(1)/synth/synth.v FLOW_BLOCKS=$(BUILD)/blocks
define layout_stage
	mkdir -p $(BUILD)/$(1)/flow/logs
	$(FLOW_ENV) $(3) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(call level_threads,$(1)) \
	  -log $(BUILD)/$(1)/flow/logs/$(2).log flow/$(2).tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/flow/logs/$(2).log; exit 1; }
endef

# the placed database of level $(1) held to its constraints, macros and supplies; for the cases
# in tests/cases, $(2) is a fault planted before the checks and $(4) a faulty constraints file
# every timer warning fails it: a name that matches nothing, an empty exception, a bad command
LAYOUT_WARNINGS := ^\[WARNING STA-
define check_placed
	mkdir -p $(BUILD)/$(1)/flow/logs
	$(FLOW_ENV) $(if $(4),FLOW_SDC=$(4)) CHECK_STAGE=3_5_place_detail CHECK_HOOK=$(2) $(LAYOUT_TOOL) -exit -no_init \
	  -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/flow/logs/check_placed$(3).log \
	  scripts/check_placed.tcl > /dev/null 2>&1 \
	  || { grep -h "^CHECK" $(BUILD)/$(1)/flow/logs/check_placed$(3).log; exit 1; }
	! grep "$(LAYOUT_WARNINGS)" $(BUILD)/$(1)/flow/logs/check_placed$(3).log
	grep -h "^CHECK" $(BUILD)/$(1)/flow/logs/check_placed$(3).log
endef

# netlist and def of level $(1) from the stage $(2)
define export_layout
	$(FLOW_ENV) EXPORT_STAGE=$(2) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(call level_threads,$(1)) \
	  -log $(BUILD)/$(1)/flow/logs/export.log scripts/export_layout.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/flow/logs/export.log; exit 1; }
endef

# gds of the routed level $(1): its cells, macros and, at the top, the partitions merged in;
# the kit's SRAM macros have no layout, so they may stay empty. $(2) is another results folder
# and $(3) other partition layouts, for the eco
PYTHON_EXE ?= /opt/eda/bin/python
KIT := $(FLOW_HOME)/platforms/asap7
stream_folder = $(or $(2),$(BUILD)/$(1)/flow)
define stream
	$(PYTHON_EXE) flow/stream.py --technology $(KIT)/KLayout/asap7.lyt \
	  --def $(stream_folder)/final/$(1).def --top $(1) \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS_$(1)),$(KIT)/lef/$(macro).lef) \
	    $(if $(filter tme_top,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/blocks/$(partition).lef)) \
	  --gds $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(if $(filter tme_top,$(1)),--blocks $(or $(3),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/flow/final/$(partition).gds))) \
	  --allow-empty 'fakeram.*' --out $@ > $(stream_folder)/logs/stream.log 2>&1 \
	  || { tail -20 $(stream_folder)/logs/stream.log; exit 1; }
endef

# pictures of level $(1) by the script flow/$(2).tcl, the placed level's by default
define picture
	mkdir -p $(BUILD)/$(1)/flow/logs
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -no_splash \
	  -log $(BUILD)/$(1)/flow/logs/$(or $(2),picture).log flow/$(or $(2),picture).tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/flow/logs/$(or $(2),picture).log; exit 1; }
endef

# equivalence of the netlist $(2) of level $(1) against its rtl files $(3), in the folder $(4) if
# given; eqcheck refuses links and inputs in its working folder, so it runs in the real folder
# with its inputs below
equivalence_folder = $(or $(4),$(BUILD)/$(1)/equivalence)
define equivalence
	rm -rf $(equivalence_folder)
	mkdir -p $(equivalence_folder)/in
	$(SYNTHESIS_TOOL) ref --top $(1) $(foreach library,$(call cell_libraries,$(1)),--lib $(library)) \
	  $(if $(filter tme_top,$(1)),--blackbox tme_bank --blackbox tme_delivery) \
	  --remove-port scan_out --findings $(equivalence_folder)/in/findings.txt \
	  -o $(equivalence_folder)/in/ref.v $(3) > $(equivalence_folder)/ref.log 2>&1 \
	  || { tail -20 $(equivalence_folder)/ref.log; exit 1; }
	tclsh tools/equivalence_job.tcl $(1) $(2) $(BUILD)/$(1)/synth/stages $(equivalence_folder) \
	  $(call cell_libraries,$(1))
	cd $$(realpath $(equivalence_folder)) && $(EQUIVALENCE_TOOL) --config job.yaml \
	  > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# libraries that a netlist of level $(1) uses: slow-corner cells of every threshold, since the
# layout may swap flops and buffers, then its macros
cell_libraries = $(foreach vt,LVT RVT SLVT,$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS_$(1)),$(KIT_LIBS)/$(macro).lib)
MACROS_tme_bank := fakeram7_64x256 fakeram_256x128
MACROS_tme_delivery := fakeram7_64x256
MACROS_tme_top := fakeram7_64x256 fakeram7_128x64

# one bench run in the simulator, four-state: $(1) is the run's plusargs; the bench's delays are
# in ps, which the default time unit would round to zero; the run passes on its last line alone
define simulate
	mkdir -p $(BUILD)/simulation
	$(SIMULATOR) sim --threads $(THREADS) --timescale 1ns/1ps --top tme_tb -I $(SIMULATION_INCLUDE) $(SIMULATION_FILES) $(1) \
	  > $(BUILD)/simulation/$(subst +,,$(subst =,_,$(subst $(space),_,$(1)))).log 2>&1
	tail -1 $(BUILD)/simulation/$(subst +,,$(subst =,_,$(subst $(space),_,$(1)))).log | grep -q '^BENCH PASS'
endef
space := $(subst ,, )

# sign-off runs
SIGNOFF := signoff

# floorplan and scan targets of the placed level $(1); $(2) is another settings file, for the
# cases in tests/cases
define check_floorplan
	mkdir -p $(BUILD)/$(1)/flow/logs
	$(FLOW_ENV) $(if $(2),CHECK_SETTINGS=$(2)) $(LAYOUT_TOOL) -exit -no_init -no_splash \
	  -threads $(THREADS) -log $(BUILD)/$(1)/flow/logs/check_floorplan$(3).log \
	  scripts/check_floorplan.tcl > /dev/null 2>&1; status=$$?; \
	  grep -h "^CHECK" $(BUILD)/$(1)/flow/logs/check_floorplan$(3).log; exit $$status
endef

# the installed design tools and the kit, which no package provides
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(EQUIVALENCE_TOOL) $(PICTURE_TOOL) signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@test -d $(FLOW_HOME)/platforms/asap7 || { echo "missing kit: asap7 platform"; exit 1; }

# cell models for netlist simulation, from the slow corner's liberty of every threshold, since
# the kit's verilog models cover one threshold only; the scan shift drops the cells without logic.
# read_liberty writes no module for the clock gates, whose function is a state table: their
# model is models/asap7_clock_gates.v, which every simulation reads with the other models
CELL_MODEL_TOOL := yosys
CELL_MODEL_LIBRARIES = $(filter-out $(KIT_LIBS)/fakeram%,$(call cell_libraries,tme_bank))
define cell_models
	mkdir -p $(@D)
	$(CELL_MODEL_TOOL) -q -p '$(foreach library,$(CELL_MODEL_LIBRARIES),read_liberty -ignore_miss_func $(library);) \
	  write_verilog -noattr $@.new' > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }
	mv $@.new $@
endef
PHYSICAL_CELLS := ^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$

# scan shift of the run $(1) through $(3) chains: $(2) is the level's netlist, then its
# partitions', $(4) more defines, $(5) an edit of the level's netlist and $(6) plusargs; a netlist
# older than the database that it was written from fails, and each partition's scan flops count
# once for each instance
define scan_shift
	rm -rf $(SCAN_FOLDER)/$(1)
	mkdir -p $(SCAN_FOLDER)/$(1)
	for netlist in $(2); do test -f $$netlist || { echo "CHECK scan_shift FAIL no netlist $$netlist"; exit 1; }; \
	  case $$netlist in */final/*) database=$$(dirname $$netlist)/../6_1_fill.odb ;; \
	    *) database=$$(dirname $$netlist)/3_5_place_detail.odb ;; esac; \
	  if [ $$database -nt $$netlist ]; then echo "CHECK scan_shift FAIL $$netlist is older than $$database"; exit 1; fi; done
	grep -vE '$(PHYSICAL_CELLS)' $(firstword $(2)) $(if $(5),| awk -f $(5)) > $(SCAN_FOLDER)/$(1)/level.v
	index=0; for netlist in $(wordlist 2,9,$(2)); do index=$$((index + 1)); \
	  grep -vE '$(PHYSICAL_CELLS)' $$netlist > $(SCAN_FOLDER)/$(1)/partition_$$index.v; done
	cd $(SCAN_FOLDER)/$(1) && flops=$$(grep -cE '^ *SDFH' level.v); \
	  for partition in partition_*.v; do test -f $$partition || continue; \
	    module=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $$partition | head -1); \
	    flops=$$((flops + $$(grep -cE "^ *$$module " level.v) * $$(grep -cE '^ *SDFH' $$partition))); done; \
	  echo "scan flops $$flops"; \
	  $(SIMULATOR) sim --threads $(THREADS) --timescale 1ns/1ps --top scan_shift_tb -GCHAINS=$(3) \
	    $(foreach define,$(4),+define+$(define)) $(abspath $(SCAN_FOLDER))/cells.v $(addprefix $(CURDIR)/,$(wildcard models/*.v)) \
	    *.v $(CURDIR)/scripts/scan_shift_tb.sv +flops=$$flops $(6) > simulation.log 2>&1; status=$$?; \
	  grep -h "^CHECK\|FATAL\|rror" simulation.log; exit $$status
endef

# four-state run of the top's rtl under $(2) from unknown registers through both resets, in the
# folder $(1)
define xcheck
	rm -rf $(1)
	mkdir -p $(1)
	cd $(1) && $(SIMULATOR) sim --threads $(THREADS) --top xcheck_tb $(addprefix $(2)/,$(RTL_tme_top)) \
	  $(addprefix $(CURDIR)/,$(wildcard models/*.v)) $(CURDIR)/scripts/xcheck_tb.sv > simulation.log 2>&1; status=$$?; \
	  grep -h "^CHECK\|FATAL\|rror" simulation.log; exit $$status
endef

# paths from presetn to the readies of the input ports and to their accepts, in the top's
# netlist $(2), logged in the folder $(1); a run that ends without its summary fails
define reset_paths
	mkdir -p $(1)
	rm -f $(1)/check.log
	CHECK_NETLIST=$(2) FLOW_HOME=$(FLOW_HOME) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(1)/check.log scripts/check_reset_paths.tcl > /dev/null 2>&1; status=$$?; \
	  grep -h "^CHECK\|ERROR" $(1)/check.log; grep -q "^CHECK summary" $(1)/check.log && exit $$status; exit 1
endef

# the layout script $(2) of the target check $(1) on the database $(3), with the case's hook $(4)
define target_check
	mkdir -p $(TARGET_FOLDER)
	test -f $(3) || { echo "CHECK database FAIL no database $(3)"; exit 1; }
	CHECK_DATABASE=$(3) CHECK_HOOK=$(4) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(TARGET_FOLDER)/$(1).log $(2) > /dev/null 2>&1; status=$$?; \
	  grep -h "^CHECK\|ERROR" $(TARGET_FOLDER)/$(1).log; grep -q "^CHECK" $(TARGET_FOLDER)/$(1).log && exit $$status; exit 1
endef

# flat timing of the release's routed levels at the corner $(1) in the mode $(2), and its reports $(3)* in $(FLAT)
define flat_timing
	mkdir -p $(FLAT)
	FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_NAME=$(3) FLAT_REPORTS=$(FLAT) FLOW_HOME=$(FLOW_HOME) \
	  FLAT_TOP_RESULTS=$(call release_flow,tme_top) FLAT_BANK_RESULTS=$(call release_flow,tme_bank) \
	  FLAT_DELIVERY_RESULTS=$(call release_flow,tme_delivery) \
	  $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(FLAT)/$(3).log \
	  scripts/flat_timing.tcl > /dev/null 2>&1 || { tail -20 $(FLAT)/$(3).log; exit 1; }
	test -s $(FLAT)/$(3).txt
endef


# one run of level $(1)'s design bench in the simulator, four-state, with the plusargs $(2),
# logged to $(3); the run passes on its last line alone
define simulate_level
	mkdir -p $(dir $(3))
	$(SIMULATOR) sim --threads $(THREADS) --timescale 1ns/1ps \
	  --top $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' designs/$(1).json) \
	  $(RTL_$(1)) $(wildcard models/*.v) $(call design_list,$(1),bench) $(2) > $(3) 2>&1
	tail -1 $(3) | grep -q '^BENCH PASS'
endef

# one layout stage of the functional eco on level $(1): the script flow/$(2).tcl with its results
# in $(3), the eco's netlist $(4) and more settings $(5)
define eco_layout_stage
	mkdir -p $(3)/logs
	$(FLOW_ENV) FLOW_RESULTS=$(3) FLOW_NETLIST=$(4) $(5) $(LAYOUT_TOOL) -exit -no_init -no_splash \
	  -threads $(call level_threads,$(1)) -log $(3)/logs/$(2).log flow/$(2).tcl > /dev/null 2>&1 \
	  || { tail -30 $(3)/logs/$(2).log; exit 1; }
endef

# synthesis of the eco's patched rtl of level $(1), in the eco's build folder $(2)
define eco_synthesize
	$(MAKE) --no-print-directory BUILD=$(2) RTL_$(1)="$(3)" $(2)/$(1)/synth/synth.v
endef

# one run of level $(1)'s design bench from the source tree $(2), a copy that scripts/eco_source.py
# writes, with the plusargs $(3), logged to $(4); the tree's design file names its rtl, models
# and bench files; the run passes on its last line alone
define simulate_source
	mkdir -p $(dir $(4))
	$(SIMULATOR) sim --threads $(THREADS) --timescale 1ns/1ps --top $(call source_list,$(2),$(1),top) \
	  $(addprefix -I ,$(call source_list,$(2),$(1),inc)) $(call source_list,$(2),$(1),files) \
	  $(wildcard $(2)/models/*.v) $(call source_list,$(2),$(1),bench) $(3) > $(4) 2>&1
	tail -1 $(4) | grep -q '^BENCH PASS'
endef

# the task $(2) of the proof tools/proofs/$(1).sby, run from the checkout's root since the proof
# names its files from there, in the folder $(3)/$(1)_$(2); it prints the task's status (PASS,
# FAIL, UNKNOWN, TIMEOUT or ERROR) and summary, and exits with the prover's code: 0 for PASS
# alone, 2 for FAIL
PROOF_TOOL := sby
define proof
	rm -rf $(3)/$(1)_$(2) $(3)/$(1)_$(2).log
	mkdir -p $(3)
	command -v $(PROOF_TOOL) > /dev/null || { echo "CHECK $(1):$(2) ERROR missing tool $(PROOF_TOOL)"; exit 1; }
	start=$$(date +%s); $(PROOF_TOOL) -f -d $(3)/$(1)_$(2) tools/proofs/$(1).sby $(2) > $(3)/$(1)_$(2).log 2>&1; \
	  code=$$?; status=$$(cut -d' ' -f1 $(3)/$(1)_$(2)/status 2> /dev/null); \
	  echo "CHECK $(1):$(2) $${status:-ERROR} in $$(($$(date +%s) - start)) s"; \
	  grep -h " summary: " $(3)/$(1)_$(2).log | grep -v "Elapsed\|engine_0 " | sed 's/.* summary: */  /'; exit $$code
endef
