# ----------------------------------------------------------------------------
# layout.mk : timing reports and pictures of saved stages
# ----------------------------------------------------------------------------

.PHONY: flow-report flow-image flow-congestion

OPENROAD ?= openroad

# timing of a saved stage under the constraints of one mode
REPORT_STAGE ?= 3_place
REPORT_SDC   ?= $(MODE_A_SDC)

flow-report:
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=$(REPORT_SDC) \
	$(PNR) -exit flow/report.tcl > $(FLOW_BUILD)/logs/report.$(REPORT_STAGE).$(notdir $(REPORT_SDC)).log 2>&1; \
	status=$$?; grep '^flow:' $(FLOW_BUILD)/logs/report.$(REPORT_STAGE).$(notdir $(REPORT_SDC)).log; exit $$status

IMAGE_DEF  ?= $(lastword $(wildcard $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/7_final.def))
IMAGE_PNG  ?= $(FLOW_BUILD)/layout.png
IMAGE_AREA ?=
IMAGE_WIDTH ?= 1400
IMAGE_NETS  ?=

flow-image:
	FLOW_VIEWS=$(FLOW_VIEWS) IMAGE_DEF=$(IMAGE_DEF) IMAGE_PNG=$(IMAGE_PNG) IMAGE_AREA="$(IMAGE_AREA)" \
	IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_NETS=$(IMAGE_NETS) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit checks/layout_image.tcl
