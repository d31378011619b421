# Out-of-context synthesis of the SRAM controller (port and both banks)
read_verilog -lib +/ecp5/cells_bb.v
read_slang rtl/sync_bit.sv rtl/common/afifo.sv rtl/sram/sram_port.sv rtl/sram/sram_bank.sv rtl/sram/sram_ooc.sv --top sram_ooc -D SYNTHESIS
synth_ecp5 -nowidelut -top sram_ooc
stat
# Out of context there are no pads to pack into: the I/O registers stay in
# the fabric and the forwarded-clock cells are removed.
setattr -unset syn_useioff t:TRELLIS_FF
delete t:ODDRX1F
write_json build/sram/ooc/sram_ooc.json
