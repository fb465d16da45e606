# Equivalence of the bank's last CI netlist (global placement with scan stitched) and its RTL

EQUIV_NETLIST_lsq_bank ?= $(B)/lsq_bank/4_gplace.v

.PHONY: equiv-lsq_bank
equiv-lsq_bank: $(B)/lsq_bank/4_gplace.odb
	mkdir -p $(B)/lsq_bank/logs
	$(call EQUIV,lsq_bank,$(EQUIV_NETLIST_lsq_bank),$(B)/lsq_bank/logs/equiv.log)
