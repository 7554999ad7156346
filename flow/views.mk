# TOP VIEWS
# An abstract and one Liberty file for each corner of the whole block, from its final
# database and SPEF, each corner written in a session of its own as the tile's are.
TOP_VIEW_CORNERS = SS TT FF
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_LIBS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(TOP_DESIGN)_$(corner).lib)
TOP_VIEW_SS_LIBS = $(SLOW_LIBS) $(TOP_TILE_VIEWS)/sanya_tile_SS.lib
TOP_VIEW_TT_LIBS = $(TYPICAL_LIBS) $(TOP_TILE_VIEWS)/sanya_tile_TT.lib
TOP_VIEW_FF_LIBS = $(FAST_LIBS) $(TOP_TILE_VIEWS)/sanya_tile_FF.lib
TOP_VIEW = DESIGN STAGE_DIR FLOW_HOME SDC RC_TCL

.PHONY: top-views
top-views: $(TOP_VIEW_LIBS)

$(TOP_VIEWS)/$(TOP_DESIGN)_%.lib: $(TOP_BUILD)/stamps/views_%
	@mkdir -p $(TOP_BUILD)/logs
	@echo "$(TOP_DESIGN) views $*: $(TOP_BUILD)/logs/7_views_$*.log"
	@$(call top_env,$(TOP_VIEW)) VIEW_SOURCE=6_final VIEW_CORNER=$* \
	  VIEW_LIBS='$(TOP_VIEW_$*_LIBS)' VIEW_LEF=$(if $(filter SS,$*),1,0) \
	  $(TOP_OPENROAD) flow/views.tcl > $(TOP_BUILD)/logs/7_views_$*.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/logs/7_views_$*.log; exit 1)

.PRECIOUS: $(TOP_BUILD)/stamps/views_%
$(TOP_BUILD)/stamps/views_%: flow/views.tcl $(TOP_SDC) $(TOP_BUILD)/6_final.odb FORCE
	$(call stamp,flow/views.tcl $(TOP_SDC) $(TOP_BUILD)/6_final.odb $(TOP_VIEW_$*_LIBS),\
	  $(call top_env,$(TOP_VIEW)) $(TOP_VIEW_$*_LIBS))

# HAND-OFF
# What chip integration takes of the top, as tile-handoff gives it of the tile: GDS,
# abstract, Liberty per corner, netlist, SPEF and the SDC of each mode.
TOP_HANDOFF = $(TOP_BUILD)/handoff

.PHONY: views top-handoff
views: tile-handoff top-handoff

top-handoff: top-final top-views
	@mkdir -p $(TOP_HANDOFF)
	cp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TOP_VIEWS)/$(TOP_DESIGN).lef \
	  $(TOP_VIEW_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_HANDOFF)/
