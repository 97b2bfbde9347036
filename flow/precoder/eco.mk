# ECO of the top on release 1.1: the patches in eco/ applied to a copy of rtl/, which the ECO's
# sign-off reads and the partition's bench takes for the top around the partition
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(BUILD)/eco/rtl
ECO_RTL_STAMP := $(ECO_RTL)/stamp

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_STAMP)
$(ECO_RTL_STAMP): $(wildcard rtl/*/*.sv) $(ECO_PATCHES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl/common rtl/partition rtl/top $(@D)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(dir $(@D)) < $$patch || exit 1; done
	touch $@
