# ECO 1 logic to ASAP7 cells, flops named after the registers they hold
read_slang eco/vbe_top_eco1_logic.sv --top vbe_top_eco1_logic --keep-hierarchy
hierarchy -top vbe_top_eco1_logic
# The decode stays a module of its own through mapping, so that its two
# selects remain nets, and is flattened after.
synth -top vbe_top_eco1_logic
splitnets
rename -wire t:$_*DFF*
opt_clean -purge
dfflibmap -liberty {seq_lib} -dont_use *DFFHQx4* -dont_use SDF* -dont_use DFFASR*
abc -liberty {ao_lib} -liberty {invbuf_lib} -liberty {oa_lib} -liberty {simple_lib} -dont_use *x1p* -dont_use *xp* -D 300
flatten
opt_clean -purge
stat
write_verilog -noattr -noexpr {out}.v
write_json {out}.json
