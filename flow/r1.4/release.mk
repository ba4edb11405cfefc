# Release 1.4: the request fields' reset, KBUSY and REVISION 0x0104 changed
# through the spare cells on the routed release 1.3 top, which is filled
# again. The tiles are release 1.3's.
TOP14_START := build/top_rev13
TOP14 := build/top14
TOP14_SOURCE := build/r1.4
TOP14_MAKE = $(MAKE) LEVEL=vpa_top ECO=1 BUILD=$(TOP14) FROZEN= REVISION_FROM= SPARES_FROM=$(TOP14_START) \
  SPARES_PATCH=flow/r1.4/kernel_busy.tcl SPARES_ANSWERED=flow/r1.4/answered.txt SPARES_RESET_GROUP=config \
  DESIGN_JSON=$(TOP14_SOURCE)/design.json MACRO_GDS="$(KIT)/sg13g2_sram/gds/$(SRAM).gds $(TILE13)/final.gds"

.PHONY: top-1.4 fill-top-1.4
top-1.4:
	$(MAKE) revision-top-1.3
	$(MAKE) release-source RELEASE=r1.4
	$(TOP14_MAKE) $(TOP14)/final.gds

$(eval $(call fill_level,top14_fill,vpa_top,$(TOP14),$(TOP13_FILL_MACRO_LEFS),$(TOP13_FILL_MACRO_GDS)))
fill-top-1.4: build/top14_fill/final.gds
