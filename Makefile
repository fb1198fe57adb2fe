# ============================================================================
# Makefile : flow of both levels, checks and sign-off
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL   ?= atu_port
LEVELS  := atu_port atu_slice
ECO     ?=
BUILD   ?= build/$(if $(ECO),$(ECO)/)$(LEVEL)
TECH    ?= build/tech
THREADS ?= 4
CPUS    ?= 0-3

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# A functional ECO takes its sources from the patched copy that its design
# file names.
DESIGN_JSON := $(if $(ECO),designs/$(LEVEL)_$(ECO).json,$(if $(filter atu_slice,$(LEVEL)),design.json,designs/$(LEVEL).json))
RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

FUNC_SDC  := constraints/$(LEVEL).func.sdc
SHIFT_SDC := constraints/$(LEVEL).shift.sdc
SDCS      := $(FUNC_SDC) $(SHIFT_SDC)

# Flow scripts that are no stage of their own, sourced by the stages.
FLOW_HELPERS = $(sort $(filter-out flow/%_floorplan.tcl flow/%_pdn.tcl flow/%_place.tcl flow/%_cts.tcl \
                 flow/%_route.tcl flow/%_finish.tcl flow/%_eco.tcl flow/%_views.tcl flow/gds.py \
                 flow/picture.tcl flow/size_by_module.py flow/handoff.tcl flow/manifest.py,$(wildcard flow/*.tcl flow/*.py)))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,FILE,INPUTS,WORDS) writes the hash of the inputs' content and
# the words to FILE, and touches FILE only when the hash changes. A stage
# depends on its stamp, so it is redone when the content of an input changes,
# whatever the inputs' dates.
define stamp
	@mkdir -p $(dir $1)
	@new=$1.new.$$$$; { sha256sum $2; echo '$3'; } | sha256sum > $$new; \
	if cmp -s $$new $1; then rm $$new; else mv $$new $1; fi
endef

.DEFAULT_GOAL := all

.PHONY: FORCE
FORCE:

# A later release runs the flow below in a source tree of its own.
TREE ?= $(GRADE)
ifneq ($(TREE),)
include flow/tree.mk
else

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

# A level's stages depend on its own wire values, so that calibrating one
# level leaves the other's results standing.
TECH_FILES := $(TECH)/tech.tcl $(TECH)/rc.tcl $(TECH)/rc_$(LEVEL).tcl $(TECH)/margins.tcl

$(TECH)/tech.sum: FORCE
	$(call stamp,$@,flow/tech/make_tech.py flow/tech/layer_rc.tsv,$(FLOW_HOME))

$(TECH_FILES) $(TECH)/tech.mk &: $(TECH)/tech.sum
	python3 flow/tech/make_tech.py --out $(TECH)

-include $(TECH)/tech.mk

# ----------------------------------------------------------------------------
# Hardened partition
# ----------------------------------------------------------------------------

# The top takes the partition's abstract and timing views, written from the
# partition's latest database.
views_of = $1/atu_port.lef $1/atu_port_ss.lib $1/atu_port_tt.lib $1/atu_port_ff.lib \
           $1/atu_port_ss.insertion $1/atu_port_tt.insertion $1/atu_port_ff.insertion
PORT_BUILD := build/$(if $(ECO),$(ECO)/)atu_port

ifeq ($(LEVEL),atu_slice)
BLOCK_VIEWS := $(call views_of,$(PORT_BUILD))
$(BLOCK_VIEWS) &: FORCE
	$(MAKE) LEVEL=atu_port BUILD=$(PORT_BUILD) views
endif

# Synthesis of the top reads the partition's slow view once there is one.
SYNTH_BLOCK := $(if $(filter atu_slice,$(LEVEL)),$(wildcard $(PORT_BUILD)/atu_port_ss.lib))

include tools/tools.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/1_synth.sum: FORCE $(TECH_FILES)
	$(call stamp,$@,tools/synth.tcl tools/tools.mk $(RTL) $(FUNC_SDC) $(TECH_FILES) $(SYNTH_BLOCK),$(LEVEL) $(RTL))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	$(call synthesize)

# Logic cells by module, from a synthesis that keeps every module, for the
# size table of the specification
.PHONY: sizes
sizes:
	BY_MODULE=1 $(MAKE) LEVEL=$(LEVEL) BUILD=build/modules/$(LEVEL) synth
	python3 flow/size_by_module.py build/modules/$(LEVEL)/1_synth_modules.rpt --top $(LEVEL) --depth 5 \
	  > build/modules/$(LEVEL)/sizes.txt
	cat build/modules/$(LEVEL)/sizes.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# A level may take its pins from the floorplan of another build, as a speed
# grade takes those of release 1.0 (PIN_DEF_atu_port, PIN_DEF_atu_slice).
PIN_DEF := $(PIN_DEF_$(LEVEL))
PIN_STEP = $(if $(and $(filter 2_floorplan,$1),$(PIN_DEF)),$(PIN_DEF) flow/pins.tcl)

# $(call stage_rules,STAGE,INPUT[,RESULT]) makes RESULT.odb (STAGE.odb if no
# RESULT is given) from INPUT by flow/STAGE.tcl.
define stage_rules
$(BUILD)/$(or $3,$1).sum: FORCE $(BUILD)/$2 $(TECH_FILES) $(BLOCK_VIEWS) $(call PIN_STEP,$1)
	$$(call stamp,$$@,flow/$1.tcl flow/settings/$(LEVEL).tcl $$(FLOW_HELPERS) $(BUILD)/$2 $(SDCS) $(TECH_FILES) $(BLOCK_VIEWS) $(call PIN_STEP,$1),$(LEVEL))

$(BUILD)/$(or $3,$1).odb: $(BUILD)/$(or $3,$1).sum
	$$(call route,flow/$1.tcl,$(BUILD)/$(or $3,$1).log)
	$(if $(call PIN_STEP,$1),$$(call route,flow/pins.tcl,$(BUILD)/$(or $3,$1).pins.log,PIN_DEF=$(PIN_DEF)))
	$(if $(call PIN_STEP,$1),@tail -1 $(BUILD)/$(or $3,$1).pins.log)
endef

ifeq ($(ECO),)
$(eval $(call stage_rules,2_floorplan,1_synth.v))
$(eval $(call stage_rules,3_pdn,2_floorplan.odb))
$(eval $(call stage_rules,4_place,3_pdn.odb))
$(eval $(call stage_rules,5_cts,4_place.odb))
$(eval $(call stage_rules,6_route,5_cts.odb))
else
include flow/eco/eco.mk
endif
$(eval $(call stage_rules,7_finish,6_route.odb,7_final))

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

PYTHON ?= python3

# The top merges the partition's GDS as a block.
BLOCK_GDS := $(if $(filter atu_slice,$(LEVEL)),$(PORT_BUILD)/7_final.gds)

ifeq ($(LEVEL),atu_slice)
$(BLOCK_GDS): FORCE
	$(MAKE) LEVEL=atu_port BUILD=$(PORT_BUILD) gds
endif

# The top of an ECO has its own merge (flow/eco/eco.mk).
ifneq ($(if $(ECO),$(LEVEL)),atu_slice)
$(BUILD)/7_final.gds.sum: FORCE $(BUILD)/7_final.odb $(BLOCK_GDS)
	$(call stamp,$@,flow/gds.py flow/settings/$(LEVEL).tcl $(BUILD)/7_final.def $(TECH_FILES) $(BLOCK_GDS),$(LEVEL))

$(BUILD)/7_final.gds: $(BUILD)/7_final.gds.sum
	$(RUN_ENV) $(PYTHON) flow/gds.py > $(BUILD)/7_final.gds.log 2>&1 || { tail -20 $(BUILD)/7_final.gds.log; exit 1; }
endif

$(BUILD)/7_final.png: $(BUILD)/7_final.odb flow/picture.tcl
	$(RUN_ENV) STAGE=7_final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
	  > $(BUILD)/7_final.picture.log 2>&1 || { tail -20 $(BUILD)/7_final.picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

ifeq ($(LEVEL),atu_port)

# Views come from the final layout, which is built first if needed.
# VIEW_STAGE=4_place gives the top early views of the placed partition.
VIEW_STAGE  ?= 7_final
VIEW_SOURCE := $(BUILD)/$(VIEW_STAGE).odb

VIEW_ENV := VIEW_DB=$(VIEW_SOURCE) VIEW_SDC=$(BUILD)/8_views.sdc

# Each corner is written in a session of its own, from constraints without
# the input drivers, which would otherwise count into every arc of the view.
$(BUILD)/8_views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(BUILD)/8_views.sum: FORCE $(VIEW_SOURCE) $(BUILD)/8_views.sdc $(TECH_FILES)
	$(call stamp,$@,flow/8_views.tcl flow/settings/$(LEVEL).tcl $(FLOW_HELPERS) $(VIEW_SOURCE) $(BUILD)/8_views.sdc $(TECH_FILES),$(VIEW_SOURCE))

$(call views_of,$(BUILD)) &: $(BUILD)/8_views.sum
	$(call route,flow/8_views.tcl,$(BUILD)/8_views_ss.log,CORNER=ss $(VIEW_ENV))
	$(call route,flow/8_views.tcl,$(BUILD)/8_views_tt.log,CORNER=tt $(VIEW_ENV))
	$(call route,flow/8_views.tcl,$(BUILD)/8_views_ff.log,CORNER=ff $(VIEW_ENV))

views: $(call views_of,$(BUILD))

else

views:
	@echo "views: only the partition has views"; exit 1

endif

# ----------------------------------------------------------------------------
# Targets of one level
# ----------------------------------------------------------------------------

.PHONY: all tech synth floorplan pdn place cts route finish gds picture views equiv equiv-synth \
        equiv-place place-check check-floorplan

all:
	$(MAKE) LEVEL=atu_port gds views
	$(MAKE) LEVEL=atu_slice gds picture
	$(MAKE) TREE=r13 all
	$(MAKE) GRADE=1100 all

tech:      $(TECH_FILES)
synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
route:     $(BUILD)/6_route.odb
finish:    $(BUILD)/7_final.odb
gds:       $(BUILD)/7_final.gds
picture:   $(BUILD)/7_final.png

equiv-synth: $(BUILD)/1_synth.equiv/synth.pass
equiv-place: $(BUILD)/1_synth.equiv/place.pass
equiv: equiv-synth $(if $(wildcard $(BUILD)/4_place.odb),equiv-place)

# Placement of the level holds its constraints, macros and supplies.
place-check: $(BUILD)/4_place.odb
	$(call route,.ci/place_checks.tcl,$(BUILD)/4_place.checks.log)
	tail -1 $(BUILD)/4_place.checks.log

check-floorplan: $(BUILD)/$(if $(ECO),7_final,4_place).odb
	$(RUN_ENV) python3 checks/floorplan.py

# ----------------------------------------------------------------------------
# Checks of both levels
# ----------------------------------------------------------------------------

.PHONY: bench early model ci signoff $(addprefix bench-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# Sign-off groups run on every landing. The mutant runs are many short
# simulations, so they get most of the machine.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
BENCH_CPUS   ?= 0-11
BENCH_JOBS   ?= 12

bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	taskset -c $(BENCH_CPUS) signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out build/ci/bench/$* -j $(BENCH_JOBS)

# The partition is judged on its placed layout, the top on its netlist with
# the partition's views from that layout, so that paths through it count.
early: $(addprefix early-,$(LEVELS))

early-atu_port:
	$(MAKE) LEVEL=atu_port place
	$(PIN) signoff run signoff/atu_port.toml --early build/atu_port/4_place.def --out build/ci/early/atu_port -j $(THREADS)

early-atu_slice:
	$(MAKE) LEVEL=atu_port views
	$(MAKE) LEVEL=atu_slice synth
	$(PIN) signoff run signoff/atu_slice.toml --early build/atu_slice/1_synth.v --out build/ci/early/atu_slice -j $(THREADS)

MODEL_MK := $(wildcard model/murphi/model.mk)
ifneq ($(MODEL_MK),)
include $(MODEL_MK)
else
model:
	@echo "model: model/murphi/model.mk is missing"; exit 1
endif

# What CI runs: release 1.3's benches, coverage, mutants and reset edge
# test on most of the machine and, beside them, its partition through
# placement with its checks, its equivalence and the early sign-off of both
# levels. Within a lane the steps run one after another; a step that fails
# does not stop the others, and the last line counts them.
CI_BENCH_STEPS  := TREE=r13,bench TREE=r13,reset-edge GRADE=1100,design
CI_LAYOUT_STEPS := TREE=r13,LEVEL=atu_port,place-check TREE=r13,LEVEL=atu_port,equiv-place \
                   TREE=r13,early-atu_port TREE=r13,early-atu_slice TREE=r13,LEVEL=atu_port,check-floorplan

# $(call ci_lane,STEPS,ENV,RESULT) runs the steps with the variables ENV and
# writes a line for each step to RESULT.
define ci_lane
	for step in $1; do \
	  words=$${step//,/ }; log=build/ci/$${step//[=,]/_}.log; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$words $2 > $$log 2>&1; then \
	    echo "PASS  $$step ($$((SECONDS - start)) s)"; \
	  else \
	    echo "FAIL  $$step ($$((SECONDS - start)) s), last lines of $$log:"; tail -15 $$log | sed 's/^/      /'; \
	  fi; \
	done > $3
endef

ci:
	@mkdir -p build/ci; rm -f build/ci/lane_bench.txt build/ci/lane_layout.txt
	@$(MAKE) --no-print-directory TREE=r13 tree > build/ci/tree.log 2>&1 || { tail -15 build/ci/tree.log; exit 1; }
	@\
	{ $(call ci_lane,$(CI_BENCH_STEPS),BENCH_CPUS=0-10 BENCH_JOBS=11,build/ci/lane_bench.txt); } & \
	{ $(call ci_lane,$(CI_LAYOUT_STEPS),CPUS=11-14 THREADS=4,build/ci/lane_layout.txt); } & \
	wait; \
	cat build/ci/lane_bench.txt build/ci/lane_layout.txt; \
	passed=$$(awk '/^PASS/ {n++} END {print n + 0}' build/ci/lane_bench.txt build/ci/lane_layout.txt); \
	failed=$$(awk '/^FAIL/ {n++} END {print n + 0}' build/ci/lane_bench.txt build/ci/lane_layout.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_BENCH_STEPS) $(CI_LAYOUT_STEPS))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-quick signoff-full

# The timing groups alone serve between layouts. The whole run of the top is
# heavy (about 36 GB), so it runs alone, after the partition's own, which
# its check of the levels reads.
SIGNOFF_NAME  = $(LEVEL)$(if $(ECO),_$(ECO))
SIGNOFF_OUT   = build/signoff_$(subst atu_,,$(SIGNOFF_NAME))
SIGNOFF_QUICK = slack,electrical,clocks

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the recorded figures; the file is then committed.
SIGNOFF_FLAGS ?=

# The sign-off runs take their own threads and cores, so that the layouts,
# which repeat exactly only at a fixed THREADS, keep it.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CPUS ?= $(CPUS)
SIGNOFF_PIN   = taskset -c $(SIGNOFF_CPUS)

signoff-quick:
	$(MAKE) LEVEL=$(LEVEL) gds
	$(SIGNOFF_PIN) signoff run signoff/$(SIGNOFF_NAME).toml --only $(SIGNOFF_QUICK) --out $(SIGNOFF_OUT)_quick -j $(SIGNOFF_JOBS)

signoff-full:
	$(MAKE) LEVEL=$(LEVEL) gds
	$(SIGNOFF_PIN) signoff run signoff/$(SIGNOFF_NAME).toml --out $(SIGNOFF_OUT)_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Every step runs; the target fails at the end if any step failed.
# make signoff-1.0 signs off release 1.0 alone.
SIGNOFF_STEPS_1.0 := LEVEL=atu_port,views LEVEL=atu_port,signoff-full LEVEL=atu_slice,signoff-full \
                     clock-check flat-timing scan-shift four-state correlation \
                     LEVEL=atu_port,check-floorplan LEVEL=atu_slice,check-floorplan handoff

define signoff_steps
	@mkdir -p build/signoff_steps; failed=0; \
	for step in $1; do \
	  words=$${step//,/ }; log=build/signoff_steps/$${step//[=,]/_}.log; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$words > $$log 2>&1; then \
	    echo "PASS  $$step ($$((SECONDS - start)) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step ($$((SECONDS - start)) s), last lines of $$log:"; tail -8 $$log | sed 's/^/      /'; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

# make signoff builds release 1.3 from RTL: both levels to GDS with release
# 1.0's pins and top floorplan beside them, both whole runs, the own checks
# on its layouts, the reset edge test and the hand-off. make signoff-1.2
# does the same for the 1.1 GHz grade.
SIGNOFF_STEPS_1.3 := TREE=r13,LEVEL=atu_port,views TREE=r13,LEVEL=atu_slice,gds \
                     TREE=r13,LEVEL=atu_port,signoff-full TREE=r13,LEVEL=atu_slice,signoff-full \
                     TREE=r13,clock-check TREE=r13,flat-timing TREE=r13,scan-shift TREE=r13,four-state \
                     TREE=r13,correlation TREE=r13,LEVEL=atu_port,check-floorplan \
                     TREE=r13,LEVEL=atu_slice,check-floorplan TREE=r13,reset-edge TREE=r13,handoff

SIGNOFF_STEPS_1.2 := GRADE=1100,LEVEL=atu_port,views GRADE=1100,LEVEL=atu_slice,gds \
                     GRADE=1100,LEVEL=atu_port,signoff-full GRADE=1100,LEVEL=atu_slice,signoff-full \
                     GRADE=1100,clock-check GRADE=1100,flat-timing GRADE=1100,scan-shift GRADE=1100,four-state \
                     GRADE=1100,correlation GRADE=1100,LEVEL=atu_port,check-floorplan \
                     GRADE=1100,LEVEL=atu_slice,check-floorplan GRADE=1100,handoff

.PHONY: signoff-1.0 signoff-1.2
signoff:
	$(call signoff_steps,$(SIGNOFF_STEPS_1.3))

signoff-1.2:
	$(call signoff_steps,$(SIGNOFF_STEPS_1.2))

signoff-1.0:
	$(call signoff_steps,$(SIGNOFF_STEPS_1.0))

# ----------------------------------------------------------------------------
# Reset edge test
# ----------------------------------------------------------------------------

# The reset pins of the slice fall and rise between clock edges, and every
# reset synchronizer's output, at both levels and in both domains, must
# change only at a rising edge of its own clock.
.PHONY: reset-edge
reset-edge:
	@mkdir -p build/checks/reset_edge
	$(call simulate,tests/reset_edge.f,reset_edge_tb,build/checks/reset_edge/reset_edge.log)
	@grep '^reset_edge:' build/checks/reset_edge/reset_edge.log

# ----------------------------------------------------------------------------
# Equivalent mutants
# ----------------------------------------------------------------------------

# Each sign-off mutant that no test can catch has a proof that it changes no
# output, in tests/equivalent/NAME. PROOFS narrows the list.
# Those of an ECO (ECO=eco1) read its patched sources and are named after it.
ECO_PROOFS := $(notdir $(wildcard tests/equivalent/eco*))
PROOFS     ?= $(if $(ECO),$(filter $(ECO)_%,$(ECO_PROOFS)),$(filter-out $(ECO_PROOFS),$(notdir $(wildcard tests/equivalent/*))))

.PHONY: proofs
proofs: $(if $(ECO),eco-src)
	@mkdir -p build/proofs; failed=0; \
	for proof in $(PROOFS); do \
	  if $(PIN) timeout 1800 sby -f -d build/proofs/$$proof tests/equivalent/$$proof/proof.sby > build/proofs/$$proof.log 2>&1; then \
	    echo "proofs: PASS $$proof"; \
	  else \
	    failed=1; echo "proofs: FAIL $$proof, see build/proofs/$$proof.log"; grep -E 'Assert failed|DONE' build/proofs/$$proof.log | head -3; \
	  fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: handoff

# The final layouts, the partition's views and the correlation tables are
# only read here. A missing one stops the target, and none is built again.
HANDOFF    := build/handoff$(if $(ECO),_$(ECO))
PORT_VIEWS := atu_port.lef atu_port_ss.lib atu_port_tt.lib atu_port_ff.lib

# $(call handoff_copy,TARGET,SOURCE[,MAKER]) copies SOURCE when the content
# differs. MAKER is the target that writes a missing SOURCE.
define handoff_copy
$1: FORCE
	@mkdir -p $$(@D)
	@test -f $2 || { echo "handoff: $2 is missing$(if $3, (make $3 writes it))"; exit 1; }
	@cmp -s $2 $$@ || { cp $2 $$@; echo "handoff: $$@ from $2"; }
endef

# An ECO hands off the patched partition and the released top, with the
# top's GDS merged with the patched partition. Its layouts keep the flow
# tables of the release, which runs/ holds.
handoff_build = $(if $(and $(ECO),$(filter atu_port,$1)),$(PORT_BUILD),build/$1)
handoff_gds   = $(if $(ECO),build/$(ECO)/$1,build/$1)/7_final.gds
handoff_table = $(if $(ECO),runs/correlation_$1.txt,build/checks/$1/correlation.txt)

handoff_inputs = flow/handoff.tcl flow/settings/$1.tcl $(call handoff_build,$1)/7_final.odb $(TECH)/tech.tcl \
                 $(if $(filter atu_slice,$1),$(PORT_BUILD)/atu_port.lef)

handoff_files = $(addprefix $(HANDOFF)/$1/,$1.v $1.pg.v $1_ss.spef $1_ff.spef $1.gds $1.func.sdc $1.shift.sdc \
                  correlation.txt tech/tech.tcl tech/margins.tcl tech/rc_$1.tcl \
                  $(if $(filter atu_port,$1),$(PORT_VIEWS)))

# $(call handoff_rules,LEVEL) gathers the files of one level. The level's
# names follow RUN_ENV on the router's command line, so they take precedence.
define handoff_rules
$(HANDOFF)/logs/$1.sum: FORCE
	$$(call stamp,$$@,$(call handoff_inputs,$1),$1)

$(addprefix $(HANDOFF)/$1/,$1.v $1.pg.v $1_ss.spef $1_ff.spef) &: $(HANDOFF)/logs/$1.sum
	@mkdir -p $(HANDOFF)/$1
	$$(call route,flow/handoff.tcl,$(HANDOFF)/logs/$1.log,LEVEL=$1 BUILD=$(call handoff_build,$1) HANDOFF=$(HANDOFF)/$1)

$(call handoff_copy,$(HANDOFF)/$1/$1.gds,$(call handoff_gds,$1),LEVEL=$1 gds)
$(call handoff_copy,$(HANDOFF)/$1/$1.func.sdc,constraints/$1.func.sdc)
$(call handoff_copy,$(HANDOFF)/$1/$1.shift.sdc,constraints/$1.shift.sdc)
$(call handoff_copy,$(HANDOFF)/$1/correlation.txt,$(call handoff_table,$1),correlation-$1)
$(call handoff_copy,$(HANDOFF)/$1/tech/tech.tcl,$(TECH)/tech.tcl,tech)
$(call handoff_copy,$(HANDOFF)/$1/tech/margins.tcl,$(TECH)/margins.tcl,tech)
$(call handoff_copy,$(HANDOFF)/$1/tech/rc_$1.tcl,$(TECH)/rc_$1.tcl,tech)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

$(foreach view,$(PORT_VIEWS),$(eval $(call handoff_copy,$(HANDOFF)/atu_port/$(view),$(PORT_BUILD)/$(view),LEVEL=atu_port views)))

# Manifest
HANDOFF_FILES := $(foreach level,$(LEVELS),$(call handoff_files,$(level)))

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) flow/manifest.py
	$(PIN) python3 flow/manifest.py --root $(HANDOFF) --out $@ $(HANDOFF_FILES)

handoff: $(HANDOFF)/MANIFEST
	@head -3 $<

# ----------------------------------------------------------------------------
# Checks that sign-off leaves out
# ----------------------------------------------------------------------------

# Each check of one level is TARGET-LEVEL. The flat checks judge the top with
# every partition copy in place.
CHECK_TARGETS := clock-check flat-timing scan-shift four-state correlation

.PHONY: $(CHECK_TARGETS) $(foreach check,$(CHECK_TARGETS),$(addprefix $(check)-,$(LEVELS)))

clock-check: clock-check-atu_slice
flat-timing: flat-timing-atu_slice
scan-shift:  $(addprefix scan-shift-,$(LEVELS))
four-state:  $(addprefix four-state-,$(LEVELS))
correlation: $(addprefix correlation-,$(LEVELS))

# An ECO's checks read the patched partition and the released top.
CHECKS      := build/checks$(if $(ECO),/$(ECO))
TOP_BUILD   := build/atu_slice
CHECK_ENV   := PORT_BUILD=$(PORT_BUILD) TOP_BUILD=$(TOP_BUILD)
SCENES      := func,ss func,ff shift,ss shift,ff
STA         := TECH=$(TECH) $(PIN) timeout 3600 sta -no_splash -threads $(THREADS) -exit
CELL_MODELS := $(foreach flavour,R L SL,$(CHECKS)/cells/asap7_$(flavour).v)

# The sign-off runs whose figures the checks compare against
SIGNOFF_REPORT_atu_port  ?= build/signoff_port$(if $(ECO),_$(ECO))_full/report.json
SIGNOFF_REPORT_atu_slice ?= build/signoff_slice$(if $(ECO),_$(ECO))_full/report.json

# Flat insertion delay, skew and clock slew, one timer session a scene. The
# constraints may hold values by corner, which they read as sign-off names it.
$(addprefix clock-check-,$(LEVELS)): clock-check-%: $(TECH_FILES)
	@mkdir -p $(CHECKS)/$*
	@status=0; for scene in $(SCENES); do \
	  mode=$${scene%,*}; corner=$${scene#*,}; log=$(CHECKS)/$*/clock_tree_$${mode}_$${corner}.log; \
	  LEVEL=$* MODE=$$mode CORNER=$$corner SIGNOFF_CORNER=$$(echo $$corner | tr a-z A-Z) \
	    $(CHECK_ENV) $(STA) checks/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(clock_tree:|  )' $$log || tail -5 $$log; \
	done; exit $$status

# The configurations whose clocks the constraints must have
SIGNOFF_CONFIG_atu_port  ?= signoff/atu_port$(if $(ECO),_$(ECO)).toml
SIGNOFF_CONFIG_atu_slice ?= signoff/atu_slice$(if $(ECO),_$(ECO)).toml

# The clock periods of each level's constraints against its configuration,
# so that a grade is never timed by another grade's constraints
.PHONY: period-check
period-check:
	@$(foreach level,$(LEVELS),$(foreach mode,func shift,python3 checks/clock_period.py \
	  --config $(SIGNOFF_CONFIG_$(level)) --sdc constraints/$(level).$(mode).sdc --mode $(mode) --clock clk &&)) true

# Arrivals at the partition's pins in the flat top at SS and FF, from which
# the partition's port budgets are split
.PHONY: boundary-arrivals
boundary-arrivals: $(TECH_FILES)
	@mkdir -p $(CHECKS)/atu_slice
	@for corner in ss ff; do \
	  log=$(CHECKS)/atu_slice/boundary_arrivals_$$corner.log; \
	  LEVEL=atu_slice MODE=func CORNER=$$corner $(CHECK_ENV) $(STA) checks/boundary_arrivals.tcl > $$log 2>&1 \
	    || { grep '^boundary_arrivals: FAIL' $$log || tail -5 $$log; exit 1; }; \
	  grep '^boundary_arrivals: [a-z]* \(summary\|reference\)' $$log; \
	done

# Flat setup and hold in every scene, beside the level's sign-off figures
FLAT_RESULTS := $(foreach level,$(LEVELS),$(foreach scene,func_ss func_ff shift_ss shift_ff,$(CHECKS)/$(level)/flat_$(scene).txt))

$(FLAT_RESULTS): FORCE $(TECH_FILES)
	@mkdir -p $(@D)
	@scene=$(basename $(@F)); scene=$${scene#flat_}; level=$(notdir $(@D)); \
	python3 checks/clock_period.py --config $(SIGNOFF_CONFIG_$(notdir $(@D))) --sdc constraints/$$level.$${scene%_*}.sdc \
	  --mode $${scene%_*} --clock clk
	@scene=$(basename $(@F)); scene=$${scene#flat_}; \
	LEVEL=$(notdir $(@D)) MODE=$${scene%_*} CORNER=$${scene#*_} SIGNOFF_CORNER=$$(echo $${scene#*_} | tr a-z A-Z) \
	  RESULT=$@ $(CHECK_ENV) $(STA) checks/flat_timing.tcl > $(@:.txt=.log) 2>&1 \
	  || { grep '^flat_timing:' $(@:.txt=.log) || tail -5 $(@:.txt=.log); rm -f $@; exit 1; }
	@grep '^flat_timing: [a-z]* [a-z]* setup' $(@:.txt=.log)

$(addprefix flat-timing-,$(LEVELS)): flat-timing-%: \
    $(CHECKS)/%/flat_func_ss.txt $(CHECKS)/%/flat_func_ff.txt $(CHECKS)/%/flat_shift_ss.txt $(CHECKS)/%/flat_shift_ff.txt
	python3 checks/flat_summary.py --results $(CHECKS)/$* --signoff $(SIGNOFF_REPORT_$*) \
	  --out $(CHECKS)/$*/flat_timing.txt

# Cell models of every threshold voltage, renamed copies of the kit's RVT
# models, for the simulations of routed netlists
$(CHECKS)/cells/asap7_%.v: $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_TT_*.v)
	@mkdir -p $(@D)
	sed -e 's/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1$*/' $^ > $@

# Shift of a pattern through every chain of the routed netlist
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/$*
	python3 checks/scan_chains.py --level $* --cells $(CELL_MODELS) --port-build $(PORT_BUILD) --top-build $(TOP_BUILD) \
	  --port-chains $(PORT_BUILD)/$(if $(ECO),eco,4_place).chains \
	  --include $(CHECKS)/$*/scan_shift.svh --filelist $(CHECKS)/$*/scan_shift.f
	$(call simulate,$(CHECKS)/$*/scan_shift.f,scan_shift_tb,$(CHECKS)/$*/scan_shift.log)
	@grep '^scan_shift:' $(CHECKS)/$*/scan_shift.log
	@grep -q '^scan_shift: PASS' $(CHECKS)/$*/scan_shift.log

# Control outputs after a minimum reset from an all-X start
$(addprefix four-state-,$(LEVELS)): four-state-%: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/$*
	python3 checks/four_state.py --level $* --cells $(CELL_MODELS) --port-build $(PORT_BUILD) --top-build $(TOP_BUILD) \
	  --include $(CHECKS)/$*/four_state.svh --filelist $(CHECKS)/$*/four_state.f
	$(call simulate,$(CHECKS)/$*/four_state.f,four_state_tb,$(CHECKS)/$*/four_state.log)
	@grep '^four_state:' $(CHECKS)/$*/four_state.log
	@grep -q '^four_state: PASS' $(CHECKS)/$*/four_state.log

# Wire values, global-route slack and stage slack against extraction and
# sign-off. Every part runs, and the tables say which parts fail.
# CORRELATION_TABLES=rc gives the wire values alone, without the stage runs.
CORRELATION_STAGES := synth floorplan place cts route
CORRELATION_TABLES ?= rc slack stage

$(addprefix correlation-,$(LEVELS)): correlation-%: $(TECH_FILES)
	@mkdir -p $(CHECKS)/$*
	@rm -f $(CHECKS)/$*/layer_rc.txt $(CHECKS)/$*/endpoints.txt $(CHECKS)/$*/stage_*.txt
ifneq ($(filter rc,$(CORRELATION_TABLES)),)
	@LEVEL=$* BUILD=build/$* TECH=$(TECH) RESULT=$(CHECKS)/$*/layer_rc.txt $(PIN) timeout 3600 \
	  openroad -threads $(THREADS) -exit checks/correlation_rc.tcl > $(CHECKS)/$*/layer_rc.log 2>&1 \
	  || grep '^correlation:' $(CHECKS)/$*/layer_rc.log || tail -5 $(CHECKS)/$*/layer_rc.log
endif
	@for stage in $(if $(filter slack stage,$(CORRELATION_TABLES)),$(CORRELATION_STAGES)); do \
	  $(MAKE) --no-print-directory correlation-stage LEVEL=$* STAGE=$$stage || true; \
	done
	python3 checks/correlation.py --level $* --results $(CHECKS)/$* --margins $(TECH)/margins.tcl \
	  --signoff $(SIGNOFF_REPORT_$*) --tables $(CORRELATION_TABLES) --out $(CHECKS)/$*/correlation.txt

.PHONY: correlation-stage
correlation-stage:
	$(call route,checks/correlation.tcl,$(CHECKS)/$(LEVEL)/stage_$(STAGE).log,STAGE=$(STAGE) \
	  RESULT=$(CHECKS)/$(LEVEL)/stage_$(STAGE).txt ENDPOINTS=$(CHECKS)/$(LEVEL)/endpoints.txt)
	@grep '^correlation:' $(CHECKS)/$(LEVEL)/stage_$(STAGE).log

endif
