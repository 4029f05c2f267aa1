# HOLD AND SETUP AT THE PORTS FROM SIGN-OFF'S BUDGET ORIGIN
# From release 1.5 on, the views are written with VIEW_HOLD_MODEL=early-reference: each input's
# hold arcs are raised to count from the early clock arrival at its budget's reference register,
# where sign-off starts them, and its setup arcs to count from the late one. Releases 1.0 to 1.4
# keep the default, and so their committed views. Both targets take the release's folders, for
# instance:
#   make early-reference-views early-reference-check REFERENCE_VIEWS_LAYOUT=build/lowpower/layout \
#     REFERENCE_VIEWS_EXTRACT=build/signoff/extract_lowpower REFERENCE_VIEWS_DIR=build/lowpower/views \
#     REFERENCE_VIEWS_TIMING=build/signoff/bev_splat_lowpower/timing/func
REFERENCE_VIEWS_LOGS ?= $(REFERENCE_VIEWS_DIR)/logs
VIEW_SLACK_TOLERANCE := 2.0

# Use: $(call judge_view,CHECK,REPORT)
judge_view = $(PYTHON) scripts/check_view_hold.py --check $(1) --tolerance $(VIEW_SLACK_TOLERANCE) $(2)

.PHONY: early-reference-views early-reference-check release-view-compare kind-view-check

early-reference-views:
	@$(if $(and $(REFERENCE_VIEWS_LAYOUT),$(REFERENCE_VIEWS_EXTRACT),$(REFERENCE_VIEWS_DIR)),,\
	  $(error give REFERENCE_VIEWS_LAYOUT, REFERENCE_VIEWS_EXTRACT and REFERENCE_VIEWS_DIR))
	$(MAKE) handoff-views LAYOUT_DIR=$(REFERENCE_VIEWS_LAYOUT) EXTRACT_DIR=$(REFERENCE_VIEWS_EXTRACT) \
	  HANDOFF_DIR=$(REFERENCE_VIEWS_DIR) HANDOFF_LOGS=$(REFERENCE_VIEWS_LOGS) VIEW_HOLD_MODEL=early-reference
	@grep -h "^views: .*raised" $(REFERENCE_VIEWS_LOGS)/views_ss.log $(REFERENCE_VIEWS_LOGS)/views_ff.log

# The FF view may read at most VIEW_SLACK_TOLERANCE more hold slack than sign-off at any port
# group, and the SS view at most as much more setup slack.
early-reference-check:
	@$(if $(and $(REFERENCE_VIEWS_DIR),$(REFERENCE_VIEWS_TIMING)),,$(error give REFERENCE_VIEWS_DIR and REFERENCE_VIEWS_TIMING))
	$(MAKE) view-hold-compare view-setup-compare \
	  VIEW_HOLD_LIB=$(REFERENCE_VIEWS_DIR)/bev_splat_ff.lib VIEW_HOLD_SIGNOFF=$(REFERENCE_VIEWS_TIMING)/FF \
	  VIEW_HOLD_REPORT=$(REFERENCE_VIEWS_LOGS)/view_hold_ff.txt \
	  VIEW_SETUP_LIB=$(REFERENCE_VIEWS_DIR)/bev_splat_ss.lib VIEW_SETUP_SIGNOFF=$(REFERENCE_VIEWS_TIMING)/SS \
	  VIEW_SETUP_REPORT=$(REFERENCE_VIEWS_LOGS)/view_setup_ss.txt
	@status=0; \
	$(call judge_view,hold,$(REFERENCE_VIEWS_LOGS)/view_hold_ff.txt) || status=1; \
	$(call judge_view,setup,$(REFERENCE_VIEWS_LOGS)/view_setup_ss.txt) || status=1; \
	exit $$status

# COMMITTED VIEWS AGAINST SIGN-OFF
# Each release's committed views beside its own last sign-off run, into build/views_<release>.
# Releases 1.0 to 1.4 keep the writer's arcs, so their tables give the margin that the
# integrator must allow at their ports. Nothing is judged here.
COMMITTED_VIEW_RELEASES := 1.0:views:bev_splat 1.1:views/1.1:bev_splat_saturation \
  1.2:views/1.2:bev_splat_1200 1.3:views/1.3:bev_splat_compact 1.4:views/1.4:bev_splat_compact_eco \
  1.5:views/1.5:bev_splat_lowpower

release-view-compare:
	@for entry in $(COMMITTED_VIEW_RELEASES); do \
	  release=$${entry%%:*}; rest=$${entry#*:}; folder=$${rest%%:*}; timing=build/signoff/$${rest#*:}/timing/func; \
	  period=$$(test $$release = 1.2 && echo CORE_PERIOD_PS=$(GRADE_PERIOD_PS)); \
	  echo "release $$release: $$folder against $$timing"; \
	  $(MAKE) --no-print-directory view-hold-compare view-setup-compare $$period \
	    VIEW_HOLD_LIB=$$folder/bev_splat_ff.lib VIEW_HOLD_SIGNOFF=$$timing/FF \
	    VIEW_HOLD_REPORT=build/views_$$release/view_hold_ff.txt \
	    VIEW_SETUP_LIB=$$folder/bev_splat_ss.lib VIEW_SETUP_SIGNOFF=$$timing/SS \
	    VIEW_SETUP_REPORT=build/views_$$release/view_setup_ss.txt || exit 1; \
	done

# KIND VIEWS
# Release 1.5's views with the writer's own arcs (VIEW_HOLD_MODEL=pin) read more slack at the
# inputs than sign-off, hold at FF and setup at SS, so each check must fail on them, at a port
# group and not for want of a figure.
KIND_VIEWS_DIR := build/views_pin

# Use: $(call expect_failure,CHECK,REPORT)
define expect_failure
	@$(call judge_view,$(1),$(2)) > $(basename $(2)).judged; status=$$?; cat $(basename $(2)).judged; \
	if [ $$status -eq 0 ] || ! grep -q ": FAILED, view" $(basename $(2)).judged; then \
	  echo "kind views: the $(1) check passed views that read too much slack"; exit 1; fi; \
	echo "kind views: the $(1) check failed, as it must"
endef

kind-view-check:
	$(MAKE) handoff-views LAYOUT_DIR=$(LOWPOWER_DIR)/layout EXTRACT_DIR=$(LOWPOWER_EXTRACT) \
	  HANDOFF_DIR=$(KIND_VIEWS_DIR) HANDOFF_LOGS=$(KIND_VIEWS_DIR)/logs VIEW_HOLD_MODEL=pin
	$(MAKE) view-hold-compare view-setup-compare \
	  VIEW_HOLD_LIB=$(KIND_VIEWS_DIR)/bev_splat_ff.lib VIEW_HOLD_SIGNOFF=$(LOWPOWER_TIMING)/FF \
	  VIEW_HOLD_REPORT=$(KIND_VIEWS_DIR)/logs/view_hold_ff.txt \
	  VIEW_SETUP_LIB=$(KIND_VIEWS_DIR)/bev_splat_ss.lib VIEW_SETUP_SIGNOFF=$(LOWPOWER_TIMING)/SS \
	  VIEW_SETUP_REPORT=$(KIND_VIEWS_DIR)/logs/view_setup_ss.txt
	$(call expect_failure,hold,$(KIND_VIEWS_DIR)/logs/view_hold_ff.txt)
	$(call expect_failure,setup,$(KIND_VIEWS_DIR)/logs/view_setup_ss.txt)
