FROZEN ?= b587254
UNITS := tansy_mac_lane tansy_basis tansy_condition

.PHONY: equivalence $(UNITS)

equivalence: $(UNITS)

$(UNITS):
	bash equivalence.sh $@ $(FROZEN)
