# Scan shift of dmem. scan_en is held at 1 on the scan flops through the
# loads of its buffer tree, not on its port: the kit's clock gate describes its
# rising clock edge only in an unconditional arc, which OpenSTA disables when
# case analysis makes the condition ENA + SE of the gate's falling arc true.
# SE of the clock gates is therefore left undecided and its paths are false,
# since scan_en does not change while shift holds it.
###############################################################################
