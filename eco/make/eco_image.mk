# ----------------------------------------------------------------------------
# eco_image.mk : picture of the ECO 1 gates
# ----------------------------------------------------------------------------

# The east edge around the ECO 1 gates, on the ECO's final layout, with the
# wiring of the nets that the ECO routed alone
.PHONY: eco-image

eco-image:
	$(MAKE) --no-print-directory flow-image IMAGE_DEF=build/eco/flow/7_final.def \
	    IMAGE_PNG=build/eco/flow/eco_gates.png IMAGE_AREA="2790 1030 2970 1400" IMAGE_WIDTH=600 \
	    IMAGE_NETS=build/eco/flow/eco_nets.txt

flow-congestion:
	python3 checks/congestion_image.py --report $(FLOW_BUILD)/3_place.congestion.rpt \
	    --def $(FLOW_BUILD)/3_place.def --png $(FLOW_BUILD)/congestion.png --scale 3
