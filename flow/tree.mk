# ============================================================================
# tree.mk : later releases built in a source tree of their own
# ============================================================================

# Included by the Makefile when TREE names a later release: r13, release 1.3,
# or the 1.1 GHz grade 1100 (GRADE=1100 is the same as TREE=1100). The
# released stage scripts read constraints/LEVEL.MODE.sdc and
# flow/settings/LEVEL.tcl by level name, so a release's own files cannot
# stand beside the released ones. Its tree holds the released sources with
# ECO 1's patches and its own patches in eco/TREE applied, and its own files
# under the released names, and the Makefile runs there with the tree's
# build folder.

TREE_DIR  := build/$(TREE)
TREE_BUILD := $(TREE_DIR)/build
LEVEL       ?= atu_port

ifeq ($(wildcard constraints/$(TREE)/*.sdc),)
$(error constraints/$(TREE) holds no constraints)
endif

# ----------------------------------------------------------------------------
# Source tree
# ----------------------------------------------------------------------------

# Released files, the patches of the function that the release carries, and
# its own files. A file constraints/TREE/X or flow/settings/TREE/X lands as
# constraints/X or flow/settings/X.
TREE_RELEASED := Makefile design.json .ci/place_checks.tcl \
                  $(wildcard designs/*.json rtl/*.sv tb/*.sv tb/*.f tb/unit/*.sv tests/cases/* sim/*.sv model/*.py \
                             constraints/*.sdc flow/*.tcl flow/*.py flow/*.mk flow/tech/* flow/settings/*.tcl \
                             checks/*.tcl checks/*.py tests/*.sv tests/*.f tools/*.tcl tools/*.mk tools/*.py)
TREE_PATCHES  := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/$(TREE)/*.patch))
TREE_OWN      := $(wildcard constraints/$(TREE)/* flow/settings/$(TREE)/* flow/$(TREE)/*)

$(TREE_DIR)/.sum: FORCE
	$(call stamp,$@,$(TREE_RELEASED) $(TREE_PATCHES) $(TREE_OWN),$(TREE))

$(TREE_DIR)/.done: $(TREE_DIR)/.sum
	find $(TREE_DIR) -mindepth 1 -maxdepth 1 -not -name build -not -name .sum -exec rm -rf {} +
	cp --parents $(TREE_RELEASED) $(TREE_DIR)
	for patch in $(TREE_PATCHES); do patch -p1 -s -d $(TREE_DIR) --no-backup-if-mismatch < $$patch; done
	for file in $(TREE_OWN); do cp $$file $(TREE_DIR)/$${file/\/$(TREE)\//\/}; done
	touch $@

# ----------------------------------------------------------------------------
# Sign-off of the release, from the project's root
# ----------------------------------------------------------------------------

SIGNOFF_NAME  = $(LEVEL)_$(TREE)
SIGNOFF_OUT   = build/signoff_$(subst atu_,,$(LEVEL))_$(TREE)
SIGNOFF_QUICK ?= slack,electrical,clocks
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_CPUS  ?= $(CPUS)
THREADS       ?= 4
CPUS          ?= 0-3

# The checks of the tree compare with these runs.
TREE_REPORTS := SIGNOFF_REPORT_atu_port=$(CURDIR)/build/signoff_port_$(TREE)_full/report.json \
                 SIGNOFF_REPORT_atu_slice=$(CURDIR)/build/signoff_slice_$(TREE)_full/report.json \
                 SIGNOFF_CONFIG_atu_port=$(CURDIR)/signoff/atu_port_$(TREE).toml \
                 SIGNOFF_CONFIG_atu_slice=$(CURDIR)/signoff/atu_slice_$(TREE).toml

# A later release keeps release 1.0's pins at both levels, so make builds the
# released floorplan of a level before its own floorplan of it.
TREE_PINS := PIN_DEF_atu_port=$(CURDIR)/build/atu_port/2_floorplan.def \
              PIN_DEF_atu_slice=$(CURDIR)/build/atu_slice/2_floorplan.def

TREE_IN_TREE = $(MAKE) --no-print-directory -C $(TREE_DIR) TREE= GRADE= $(TREE_REPORTS) $(TREE_PINS) SOURCE_ROOT=$(CURDIR)

# Goals that lay out a level, and so need the released pins first
TREE_LAYOUT_GOALS := all floorplan pdn place cts route finish gds views picture place-check equiv-place \
                      check-floorplan early early-atu_port early-atu_slice signoff-quick signoff-full handoff

# The released top is synthesized with the released partition's slow view,
# which must exist before its make starts.
PINS_NEEDED := $(filter $(TREE_LAYOUT_GOALS),$(or $(MAKECMDGOALS),all))
TOP_PINS_NEEDED := $(if $(filter early-atu_slice,$(MAKECMDGOALS)),,$(filter atu_slice,$(LEVEL)))$(filter all handoff,$(MAKECMDGOALS))

.PHONY: released-pins
released-pins:
	$(if $(PINS_NEEDED),$(MAKE) TREE= GRADE= LEVEL=atu_port $(if $(TOP_PINS_NEEDED),views,floorplan))
	$(if $(and $(PINS_NEEDED),$(TOP_PINS_NEEDED)),$(MAKE) TREE= GRADE= LEVEL=atu_slice floorplan)

# The top's [frozen] start is release 1.0's top up to its pins, which the
# floorplan places.
.PHONY: frozen-start
frozen-start:
	$(MAKE) TREE= GRADE= LEVEL=atu_port views
	$(MAKE) TREE= GRADE= LEVEL=atu_slice floorplan

.PHONY: signoff-quick signoff-full
signoff-quick signoff-full: $(TREE_DIR)/.done released-pins
	$(TREE_IN_TREE) LEVEL=$(LEVEL) gds $(if $(filter atu_port,$(LEVEL)),views)
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(SIGNOFF_NAME).toml \
	  $(if $(filter signoff-quick,$@),--only $(SIGNOFF_QUICK) --out $(SIGNOFF_OUT)_quick,--out $(SIGNOFF_OUT)_full $(SIGNOFF_FLAGS)) \
	  -j $(SIGNOFF_JOBS)

# The lock and design checks of both levels' configurations
.PHONY: design
design: $(TREE_DIR)/.done
	$(foreach level,atu_port atu_slice,taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(level)_$(TREE).toml \
	  --only lock,design --out build/ci/design/$(level)_$(TREE) -j $(SIGNOFF_JOBS) &&) true

# The sign-off command's function checks of both levels, which need only the
# sources
TREE_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
BENCH_CPUS        ?= 0-11
BENCH_JOBS        ?= 12

.PHONY: bench
bench: $(TREE_DIR)/.done
	$(foreach level,atu_port atu_slice,taskset -c $(BENCH_CPUS) signoff run signoff/$(level)_$(TREE).toml \
	  --only $(TREE_BENCH_CHECKS) --out build/ci/bench/$(level)_$(TREE) -j $(BENCH_JOBS) &&) true

# Early sign-off: the partition on its placed layout, the top on its netlist
# with the partition's views, so that paths through it count.
.PHONY: early early-atu_port early-atu_slice
early: early-atu_port early-atu_slice

early-atu_port: $(TREE_DIR)/.done released-pins
	$(TREE_IN_TREE) LEVEL=atu_port place
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/atu_port_$(TREE).toml --early $(TREE_BUILD)/atu_port/4_place.def \
	  --out build/ci/early/atu_port_$(TREE) -j $(SIGNOFF_JOBS)

early-atu_slice: $(TREE_DIR)/.done released-pins
	$(TREE_IN_TREE) LEVEL=atu_port views
	$(TREE_IN_TREE) LEVEL=atu_slice synth
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/atu_slice_$(TREE).toml --early $(TREE_BUILD)/atu_slice/1_synth.v \
	  --out build/ci/early/atu_slice_$(TREE) -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Every other goal runs in the tree
# ----------------------------------------------------------------------------

TREE_GOALS := $(filter-out all tree bench signoff-quick signoff-full frozen-start design early early-atu_port early-atu_slice,$(MAKECMDGOALS))

# Both levels to GDS, the partition's views and the top's picture
.PHONY: all
all: $(TREE_DIR)/.done released-pins
	$(TREE_IN_TREE) LEVEL=atu_port gds views
	$(TREE_IN_TREE) LEVEL=atu_slice gds picture

.PHONY: $(TREE_GOALS) tree
$(TREE_GOALS): tree
	@:

tree: $(TREE_DIR)/.done released-pins
	$(if $(TREE_GOALS),$(TREE_IN_TREE) $(TREE_GOALS))
