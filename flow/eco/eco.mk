# ============================================================================
# eco.mk : functional ECOs on the released layouts
# ============================================================================

# Included by the Makefile when ECO names a change (ECO=eco1). The released
# sources and layouts stay as they are: the change is a set of patches in
# eco/$(ECO), applied to a copy, and a script on the released databases.

ECO_SRC     := build/$(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED  := $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/unit/*.sv tests/cases/* sim/*.sv model/*.py)

ifeq ($(ECO_PATCHES),)
$(error eco/$(ECO) holds no patch)
endif

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(ECO_SRC)/.sum: FORCE
	$(call stamp,$@,$(ECO_COPIED) $(ECO_PATCHES),$(ECO))

$(ECO_SRC)/.done: $(ECO_SRC)/.sum
	find $(ECO_SRC) -mindepth 1 -not -name .sum -delete
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.done

$(BUILD)/1_synth.sum: $(ECO_SRC)/.done

# ----------------------------------------------------------------------------
# Partition: patch of the routed database
# ----------------------------------------------------------------------------

# The start is the released partition's routed database, before fill, and
# the netlist of its final database, which fill alone sets apart from it.
ECO_START       := build/atu_port
ECO_START_FILES := $(ECO_START)/6_route.odb $(ECO_START)/6_route.def $(ECO_START)/7_final.v

ifeq ($(LEVEL),atu_port)

$(ECO_START_FILES) &: FORCE
	$(MAKE) LEVEL=atu_port ECO= BUILD=$(ECO_START) finish

# Functional patch between the start netlist and the patched synthesis
ECO_LOGIC_INPUTS := flow/eco/eco_logic.py $(BUILD)/1_synth.v $(ECO_START)/7_final.v $(ECO_START)/6_route.def $(TECH_FILES)

$(BUILD)/eco_patch.sum: FORCE $(ECO_LOGIC_INPUTS)
	$(call stamp,$@,$(ECO_LOGIC_INPUTS),$(ECO))

$(BUILD)/eco_patch.tcl: $(BUILD)/eco_patch.sum
	@mkdir -p $(BUILD)/eco_sweep
	$(PIN) python3 flow/eco/eco_logic.py --old $(ECO_START)/7_final.v --def $(ECO_START)/6_route.def \
	  --new $(BUILD)/1_synth.v --liberty $(LIBS_SLOW) --constant scan_en=0 scan_mode=0 \
	  --skip-port 'scan_out\[\d+\]' --work $(BUILD)/eco_sweep --out $(BUILD)/eco_patch.json --tcl $@ \
	  > $(BUILD)/eco_patch.log 2>&1 || { tail -20 $(BUILD)/eco_patch.log; exit 1; }
	cat $(BUILD)/eco_patch.log

# The patch on the routed database gives the ECO's routed database, which
# the released finish stage then fills.
ECO_LAYOUT_INPUTS := flow/eco/eco_layout.tcl flow/eco/settings.tcl flow/settings/$(LEVEL).tcl $(FLOW_HELPERS) \
                     $(BUILD)/eco_patch.tcl $(ECO_START)/6_route.odb $(ECO_START)/4_place.chains $(SDCS) $(TECH_FILES)

$(BUILD)/6_route.sum: FORCE $(ECO_LAYOUT_INPUTS)
	$(call stamp,$@,$(ECO_LAYOUT_INPUTS),$(ECO))

$(BUILD)/6_route.odb: $(BUILD)/6_route.sum
	$(call route,flow/eco/eco_layout.tcl,$(BUILD)/eco_layout.log,ECO_START=$(ECO_START) ECO_PATCH=$(BUILD)/eco_patch.tcl)
	grep '^eco: [0-9]\|^eco: global\|^eco: extracted' $(BUILD)/eco_layout.log

# Picture of the partition with the new cells highlighted
$(BUILD)/eco_cells.png: $(BUILD)/7_final.odb flow/eco/eco_picture.tcl
	$(RUN_ENV) QT_QPA_PLATFORM=offscreen openroad -exit flow/eco/eco_picture.tcl \
	  > $(BUILD)/eco_cells.picture.log 2>&1 || { tail -20 $(BUILD)/eco_cells.picture.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(BUILD)/eco_cells.png

endif

# ----------------------------------------------------------------------------
# Top: the released database with the patched partition
# ----------------------------------------------------------------------------

# The top's layout is not changed. Its GDS is merged again from the
# released DEF with the patched partition's GDS, by the released merge
# script run on settings that name the patched partition.
ifeq ($(LEVEL),atu_slice)

ECO_TOP_START := build/atu_slice

# The released top is synthesized with the released partition's slow view,
# which must exist before its make starts.
$(ECO_TOP_START)/7_final.def: FORCE
	$(MAKE) LEVEL=atu_port ECO= BUILD=$(ECO_START) views
	$(MAKE) LEVEL=atu_slice ECO= BUILD=$(ECO_TOP_START) gds

ECO_GDS_INPUTS := flow/gds.py flow/settings/atu_slice.tcl $(ECO_TOP_START)/7_final.def $(TECH_FILES) \
                  $(PORT_BUILD)/7_final.gds $(PORT_BUILD)/atu_port.lef

$(BUILD)/7_final.gds.sum: FORCE $(ECO_TOP_START)/7_final.def $(PORT_BUILD)/7_final.gds $(BLOCK_VIEWS)
	$(call stamp,$@,$(ECO_GDS_INPUTS),$(ECO))

$(BUILD)/7_final.gds: $(BUILD)/7_final.gds.sum
	mkdir -p $(BUILD)/flow/settings
	cp $(ECO_TOP_START)/7_final.def $(BUILD)/7_final.def
	{ echo 'source $(CURDIR)/flow/settings/atu_slice.tcl'; \
	  echo 'set block_gds  {$(abspath $(PORT_BUILD))/7_final.gds}'; \
	  echo 'set block_lefs {$(abspath $(PORT_BUILD))/atu_port.lef}'; } > $(BUILD)/flow/settings/atu_slice.tcl
	cd $(BUILD) && LEVEL=atu_slice BUILD=. TECH=$(abspath $(TECH)) $(PYTHON) $(CURDIR)/flow/gds.py \
	  > 7_final.gds.log 2>&1 || { tail -20 7_final.gds.log; exit 1; }
	tail -1 $(BUILD)/7_final.gds.log

endif
