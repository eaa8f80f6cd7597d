synth_ecp5 -nowidelut -top tm_top -run begin:coarse
proc

# Yosys puts a keep attribute on the wire of a register only, so opt_merge
# would fold registers copied on purpose into one. Their flip-flops get it too,
# except those of synchronizers, which stay as synthesis built them before.
setattr -set keep 1 w:* a:keep %i w:* a:tm_cdc %i %d %ci1:+$dff[Q] t:$dff %i

synth_ecp5 -nowidelut -top tm_top -run coarse:map_gates
techmap -map flow/carry_map.v
synth_ecp5 -nowidelut -top tm_top -json @OUT@/yosys.json -run map_gates:
tee -o @OUT@/stat.txt stat
