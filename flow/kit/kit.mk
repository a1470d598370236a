ifndef KIT_DIR

KIT_DIR = build/kit
KIT_OUTPUTS = $(addprefix $(KIT_DIR)/,kit.mk setup.tcl rc.tcl tracks.tcl route_station.tcl route_top.tcl)

.PHONY: kit
kit: $(KIT_OUTPUTS)

$(KIT_OUTPUTS) &: flow/kit/make_kit.tcl
	tclsh flow/kit/make_kit.tcl $(KIT_DIR)

-include $(KIT_DIR)/kit.mk

endif
