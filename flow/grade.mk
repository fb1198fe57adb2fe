# ============================================================================
# grade.mk : speed grades built in a source tree of their own
# ============================================================================

# Included by the Makefile when GRADE names a speed grade (GRADE=1100). The
# released stage scripts read constraints/LEVEL.MODE.sdc and
# flow/settings/LEVEL.tcl by level name, so the grade's files cannot stand
# beside the released ones. The grade's tree holds the released sources with
# ECO 1's patches applied and the grade's own files under the released names,
# and the released Makefile runs there with the tree's build folder.

GRADE_TREE  := build/$(GRADE)
GRADE_BUILD := $(GRADE_TREE)/build
LEVEL       ?= atu_port

ifeq ($(wildcard constraints/$(GRADE)/*.sdc),)
$(error constraints/$(GRADE) holds no constraints)
endif

# ----------------------------------------------------------------------------
# Source tree
# ----------------------------------------------------------------------------

# Released files, the patches of the function that the grade carries, and the
# grade's own files. A grade file constraints/1100/X or flow/settings/1100/X
# lands as constraints/X or flow/settings/X.
GRADE_RELEASED := Makefile design.json .ci/place_checks.tcl \
                  $(wildcard designs/*.json rtl/*.sv tb/*.sv tb/*.f tb/unit/*.sv tests/cases/* sim/*.sv model/*.py \
                             constraints/*.sdc flow/*.tcl flow/*.py flow/*.mk flow/tech/* flow/settings/*.tcl \
                             checks/*.tcl checks/*.py tests/*.sv tools/*.tcl tools/*.mk tools/*.py)
GRADE_PATCHES  := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/$(GRADE)/*.patch))
GRADE_OWN      := $(wildcard constraints/$(GRADE)/* flow/settings/$(GRADE)/* flow/$(GRADE)/*)

$(GRADE_TREE)/.sum: FORCE
	$(call stamp,$@,$(GRADE_RELEASED) $(GRADE_PATCHES) $(GRADE_OWN),$(GRADE))

$(GRADE_TREE)/.done: $(GRADE_TREE)/.sum
	find $(GRADE_TREE) -mindepth 1 -maxdepth 1 -not -name build -not -name .sum -exec rm -rf {} +
	cp --parents $(GRADE_RELEASED) $(GRADE_TREE)
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_TREE) --no-backup-if-mismatch < $$patch; done
	for file in $(GRADE_OWN); do cp $$file $(GRADE_TREE)/$${file/\/$(GRADE)\//\/}; done
	touch $@

# ----------------------------------------------------------------------------
# Sign-off of the grade, from the project's root
# ----------------------------------------------------------------------------

SIGNOFF_NAME  = $(LEVEL)_$(GRADE)
SIGNOFF_OUT   = build/signoff_$(subst atu_,,$(LEVEL))_$(GRADE)
SIGNOFF_QUICK ?= slack,electrical,clocks
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_CPUS  ?= $(CPUS)
THREADS       ?= 4
CPUS          ?= 0-3

# The checks of the tree compare with these runs.
GRADE_REPORTS := SIGNOFF_REPORT_atu_port=$(CURDIR)/build/signoff_port_$(GRADE)_full/report.json \
                 SIGNOFF_REPORT_atu_slice=$(CURDIR)/build/signoff_slice_$(GRADE)_full/report.json \
                 SIGNOFF_CONFIG_atu_port=$(CURDIR)/signoff/atu_port_$(GRADE).toml \
                 SIGNOFF_CONFIG_atu_slice=$(CURDIR)/signoff/atu_slice_$(GRADE).toml

# The grade keeps release 1.0's pins at both levels, so make builds the
# released floorplan of a level before the grade's floorplan of it.
GRADE_PINS := PIN_DEF_atu_port=$(CURDIR)/build/atu_port/2_floorplan.def \
              PIN_DEF_atu_slice=$(CURDIR)/build/atu_slice/2_floorplan.def

GRADE_IN_TREE = $(MAKE) --no-print-directory -C $(GRADE_TREE) GRADE= $(GRADE_REPORTS) $(GRADE_PINS) SOURCE_ROOT=$(CURDIR)

# Goals that lay out a level, and so need the released pins first
GRADE_LAYOUT_GOALS := all floorplan pdn place cts route finish gds views picture place-check equiv-place \
                      check-floorplan early early-atu_port early-atu_slice signoff-quick signoff-full handoff

# The released top is synthesized with the released partition's slow view,
# which must exist before its make starts.
PINS_NEEDED := $(filter $(GRADE_LAYOUT_GOALS),$(or $(MAKECMDGOALS),all))
TOP_PINS_NEEDED := $(if $(filter early-atu_slice,$(MAKECMDGOALS)),,$(filter atu_slice,$(LEVEL)))$(filter all handoff,$(MAKECMDGOALS))

.PHONY: released-pins
released-pins:
	$(if $(PINS_NEEDED),$(MAKE) GRADE= LEVEL=atu_port $(if $(TOP_PINS_NEEDED),views,floorplan))
	$(if $(and $(PINS_NEEDED),$(TOP_PINS_NEEDED)),$(MAKE) GRADE= LEVEL=atu_slice floorplan)

# The top's [frozen] start is release 1.0's top up to its pins, which the
# floorplan places.
.PHONY: frozen-start
frozen-start:
	$(MAKE) GRADE= LEVEL=atu_port views
	$(MAKE) GRADE= LEVEL=atu_slice floorplan

.PHONY: signoff-quick signoff-full
signoff-quick signoff-full: $(GRADE_TREE)/.done released-pins
	$(GRADE_IN_TREE) LEVEL=$(LEVEL) gds $(if $(filter atu_port,$(LEVEL)),views)
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(SIGNOFF_NAME).toml \
	  $(if $(filter signoff-quick,$@),--only $(SIGNOFF_QUICK) --out $(SIGNOFF_OUT)_quick,--out $(SIGNOFF_OUT)_full $(SIGNOFF_FLAGS)) \
	  -j $(SIGNOFF_JOBS)

# The grade's sources and configurations. Its RTL and bench are those of the
# ECO configurations, whose bench CI runs.
.PHONY: design
design: $(GRADE_TREE)/.done
	$(foreach level,atu_port atu_slice,taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(level)_$(GRADE).toml \
	  --only lock,design --out build/ci/design/$(level)_$(GRADE) -j $(SIGNOFF_JOBS) &&) true

# Early sign-off: the partition on its placed layout, the top on its netlist
# with the partition's views, so that paths through it count.
.PHONY: early early-atu_port early-atu_slice
early: early-atu_port early-atu_slice

early-atu_port: $(GRADE_TREE)/.done released-pins
	$(GRADE_IN_TREE) LEVEL=atu_port place
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/atu_port_$(GRADE).toml --early $(GRADE_BUILD)/atu_port/4_place.def \
	  --out build/ci/early/atu_port_$(GRADE) -j $(SIGNOFF_JOBS)

early-atu_slice: $(GRADE_TREE)/.done released-pins
	$(GRADE_IN_TREE) LEVEL=atu_port views
	$(GRADE_IN_TREE) LEVEL=atu_slice synth
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/atu_slice_$(GRADE).toml --early $(GRADE_BUILD)/atu_slice/1_synth.v \
	  --out build/ci/early/atu_slice_$(GRADE) -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Every other goal runs in the tree
# ----------------------------------------------------------------------------

GRADE_GOALS := $(filter-out all signoff-quick signoff-full frozen-start design early early-atu_port early-atu_slice,$(MAKECMDGOALS))

# Both levels to GDS, the partition's views and the top's picture
.PHONY: all
all: $(GRADE_TREE)/.done released-pins
	$(GRADE_IN_TREE) LEVEL=atu_port gds views
	$(GRADE_IN_TREE) LEVEL=atu_slice gds picture

.PHONY: $(GRADE_GOALS) grade-tree
$(GRADE_GOALS): grade-tree
	@:

grade-tree: $(GRADE_TREE)/.done released-pins
	$(if $(GRADE_GOALS),$(GRADE_IN_TREE) $(GRADE_GOALS))
