synth_ecp5 -nowidelut -top tm_top -run begin:coarse
proc

# Yosys puts a keep attribute on the wire of a register only, so opt_merge
# would fold registers copied on purpose into one. Their flip-flops get it too,
# except those of synchronizers, which stay as synthesis built them before.
setattr -set keep 1 w:* a:keep %i w:* a:tm_cdc %i %d %ci1:+$dff[Q] t:$dff %i

synth_ecp5 -nowidelut -top tm_top -run coarse:map_gates
techmap -map flow/carry_map.v
synth_ecp5 -nowidelut -top tm_top -run map_gates:map_ffs

# nextpnr places flip-flops with different LSR nets in different tiles, so a
# synchronous reset shared by fewer than a tile's eight flip-flops is built in
# the LUTs instead. Yosys had made 1,265 such groups, which left most of the
# flip-flops of their tiles unused.
dfflegalize -minsrst 8 -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x

synth_ecp5 -nowidelut -top tm_top -json @OUT@/yosys.json -run map_ffs:
tee -o @OUT@/stat.txt stat
