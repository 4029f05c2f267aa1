# HOLD AT THE PORTS FROM SIGN-OFF'S BUDGET ORIGIN
# From release 1.5 on, the views are written with VIEW_HOLD_MODEL=early-reference: each input's
# hold arcs are raised to count from the early clock arrival at its budget's reference register,
# where sign-off starts them. Releases 1.0 to 1.4 keep the default, and so their committed views.
# Both targets take the release's folders, for instance:
#   make early-reference-views early-reference-check HOLD_VIEWS_LAYOUT=build/lowpower/layout \
#     HOLD_VIEWS_EXTRACT=build/signoff/extract_lowpower HOLD_VIEWS_DIR=build/lowpower/views \
#     HOLD_VIEWS_SIGNOFF=build/signoff/bev_splat_lowpower/timing/func/FF
HOLD_VIEWS_LOGS ?= $(HOLD_VIEWS_DIR)/logs
VIEW_HOLD_TOLERANCE := 2.0

.PHONY: early-reference-views early-reference-check

early-reference-views:
	@$(if $(and $(HOLD_VIEWS_LAYOUT),$(HOLD_VIEWS_EXTRACT),$(HOLD_VIEWS_DIR)),,\
	  $(error give HOLD_VIEWS_LAYOUT, HOLD_VIEWS_EXTRACT and HOLD_VIEWS_DIR))
	$(MAKE) handoff-views LAYOUT_DIR=$(HOLD_VIEWS_LAYOUT) EXTRACT_DIR=$(HOLD_VIEWS_EXTRACT) \
	  HANDOFF_DIR=$(HOLD_VIEWS_DIR) HANDOFF_LOGS=$(HOLD_VIEWS_LOGS) VIEW_HOLD_MODEL=early-reference
	@grep -h "^views: .*raised" $(HOLD_VIEWS_LOGS)/views_ss.log $(HOLD_VIEWS_LOGS)/views_ff.log

# The FF view may read at most VIEW_HOLD_TOLERANCE more hold slack than sign-off at any port group.
early-reference-check:
	@$(if $(and $(HOLD_VIEWS_DIR),$(HOLD_VIEWS_SIGNOFF)),,$(error give HOLD_VIEWS_DIR and HOLD_VIEWS_SIGNOFF))
	$(MAKE) view-hold-compare VIEW_HOLD_LIB=$(HOLD_VIEWS_DIR)/bev_splat_ff.lib VIEW_HOLD_SIGNOFF=$(HOLD_VIEWS_SIGNOFF) \
	  VIEW_HOLD_REPORT=$(HOLD_VIEWS_LOGS)/view_hold_ff.txt
	$(PYTHON) scripts/check_view_hold.py --tolerance $(VIEW_HOLD_TOLERANCE) $(HOLD_VIEWS_LOGS)/view_hold_ff.txt
