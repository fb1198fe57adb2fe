# ============================================================================
# tools.mk : command lines of synthesis, the router and equivalence
# ============================================================================

# Included by the Makefile, which sets LEVEL, BUILD, TECH, THREADS, CPUS, RTL
# and the SDC files. Every run is pinned to CPUS.

PIN        := taskset -c $(CPUS)
SYNTHESIS  := gatesyn
ROUTER     := laypnr
EQUIVALENCE := eqcheck

RUN_ENV = LEVEL=$(LEVEL) BUILD=$(BUILD) TECH=$(TECH) THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize) writes $(BUILD)/1_synth.v and its reports.
define synthesize
	$(RUN_ENV) SDC=$(FUNC_SDC) $(PIN) $(SYNTHESIS) tools/synth.tcl $(RTL) > $(BUILD)/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(BUILD)/1_synth.log || true
	cat $(BUILD)/1_synth_summary.rpt
endef

# ----------------------------------------------------------------------------
# Router
# ----------------------------------------------------------------------------

# $(call route,SCRIPT,LOG[,ENV]) runs one script of the flow.
define route
	$(RUN_ENV) $3 $(PIN) $(ROUTER) -exit $1 > $2 2>&1 || { tail -30 $2; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The reference is the level's RTL, with the partition as a box at the top.
# The scan outputs are taken off both sides, and scan_en is held at 0, so
# the comparison is of the functional mode.
EQUIV_LIBS     = $(foreach lib,$(LIBS_SLOW),--lib $(lib))
EQUIV_BOXES    = $(if $(filter atu_slice,$(LEVEL)),--blackbox atu_port)
EQUIV_JOB_ARGS = --top $(LEVEL) --remove-port scan_out --clock clk --clock ring_clk \
                 --constant scan_en=0 --wall 1800 --threads $(THREADS) $(EQUIV_LIBS)

# $(call equivalence,NAME,NETLIST,STAGES) proves NETLIST equal to the RTL in
# $(BUILD)/1_synth.equiv/NAME. eqcheck refuses links and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
define equivalence
	@echo "equivalence: $2 against the RTL of $(LEVEL)"
	@dir=$$(realpath -m $(BUILD))/1_synth.equiv/$1; \
	rm -rf $$dir; mkdir -p $$dir/in; \
	$(SYNTHESIS) ref --top $(LEVEL) $(EQUIV_LIBS) $(EQUIV_BOXES) --remove-port scan_out \
	  -o $$dir/in/ref.v --findings $$dir/in/ref.findings $(RTL) > $$dir/ref.log 2>&1 \
	  || { tail -20 $$dir/ref.log; exit 1; }; \
	python3 tools/equiv_job.py --dir $$dir --netlist $2 $(if $3,--stages $3) $(EQUIV_JOB_ARGS); \
	status=0; cd $$dir && $(PIN) $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out; \
	exit $$status
endef

$(BUILD)/1_synth.equiv/synth.pass: $(BUILD)/1_synth.v $(BUILD)/1_synth.sum
	$(call equivalence,synth,$(BUILD)/1_synth.v,$(BUILD)/1_synth_stages)
	touch $@

$(BUILD)/1_synth.equiv/4_place.v: $(BUILD)/4_place.odb
	mkdir -p $(dir $@)
	$(call route,tools/place_netlist.tcl,$(BUILD)/1_synth.equiv/4_place.log,DB=$(BUILD)/4_place.odb NETLIST=$@)

$(BUILD)/1_synth.equiv/place.pass: $(BUILD)/1_synth.equiv/4_place.v $(BUILD)/1_synth.sum
	$(call equivalence,place,$(BUILD)/1_synth.equiv/4_place.v,$(BUILD)/1_synth_stages)
	touch $@

# The final netlist of a layout, as an ECO leaves it, against its RTL
$(BUILD)/1_synth.equiv/7_final.v: $(BUILD)/7_final.odb
	mkdir -p $(dir $@)
	$(call route,tools/place_netlist.tcl,$(BUILD)/1_synth.equiv/7_final.log,DB=$(BUILD)/7_final.odb NETLIST=$@)

$(BUILD)/1_synth.equiv/final.pass: $(BUILD)/1_synth.equiv/7_final.v $(BUILD)/1_synth.sum
	$(call equivalence,final,$(BUILD)/1_synth.equiv/7_final.v,$(BUILD)/1_synth_stages)
	touch $@

.PHONY: equiv-final
equiv-final: $(BUILD)/1_synth.equiv/final.pass

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

SIMULATOR := poppy

# $(call simulate,FILELIST,TOP,LOG) runs a testbench from X in four states,
# with the cells' timing paths and checks off.
define simulate
	$(PIN) timeout 1800 $(SIMULATOR) sim -f $1 --top $2 --seed 1 -nospecify --threads $(THREADS) > $3 2>&1 \
	  || { tail -20 $3; exit 1; }
endef

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------

# These come with the machine; CI stops at once when one is missing.
.PHONY: check-tools
check-tools:
	@for command in $(SYNTHESIS) $(ROUTER) $(EQUIVALENCE) $(SIMULATOR) signoff verilator openroad klayout; do \
	  command -v $$command > /dev/null || { echo "check-tools: $$command is not installed"; exit 1; }; \
	done
