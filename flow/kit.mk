# KIT
KIT ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(KIT)/lib/NLDM
KIT_BUILD = $(BUILD)/kit

TECH_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef
RC_TCL = $(KIT)/setRC.tcl
RCX_RULES = $(KIT)/rcx_patterns.rules
KLAYOUT_TECH = $(KIT)/KLayout/asap7.lyt

# THRESHOLD FLAVOURS
# The first flavour maps the flip-flops, ties and clock buffers.
VTS ?= LVT RVT SLVT
VT_TAG_LVT = L
VT_TAG_RVT = R
VT_TAG_SLVT = SL
PRIMARY_VT = $(firstword $(VTS))
PRIMARY_TAG = $(VT_TAG_$(PRIMARY_VT))

CELL_LEFS = $(foreach vt,$(VTS),$(KIT)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(VTS),$(KIT)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)

# LIBERTY BY CORNER
# The combinational libraries ship compressed and are unpacked under the build folder.
corner_libs = $(foreach vt,$(VTS),\
  $(KIT_BUILD)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(KIT_BUILD)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(KIT_BUILD)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(KIT_BUILD)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS = $(call corner_libs,SS)
TYPICAL_LIBS = $(call corner_libs,TT)
FAST_LIBS = $(call corner_libs,FF)
SLOW_DFF_LIB = $(KIT_LIB)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib

$(KIT_BUILD)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

.PHONY: kit
kit: $(filter $(KIT_BUILD)/%,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))

# CELL CHOICE
# The kit bars its smallest drive strengths and its clock gates. Synthesis also leaves out
# the scan flip-flops, which the scan stage brings in, and DFFHQx4, which has no scan
# equivalent. Repair in the layout may then size the scan flip-flops.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7_75t_*
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG*
TIE_HIGH = TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIE_LOW = TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
MIN_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y
TAP_CELL = TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
FILL_CELLS = $(foreach vt,$(VTS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(VT_TAG_$(vt))))
SITE = asap7sc7p5t
