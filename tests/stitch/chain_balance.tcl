# Chain-balance stop of flow/stitch.tcl on a scanned database cut down to 16 core scan flops
read_db $::env(STITCH_DATABASE)
set block [ord::get_db_block]

# Scan flops left
# Sixteen engine flops on clk give one chain of 2 and fourteen of 1, since the
# stitcher cuts the core flops into 15 equal strips. Every other scan flop,
# the ring ones included, is removed.
set kept 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {$kept < 16 && [string match u_engine.* [$inst getName]]} {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
}
if {$kept != 16} {
  puts "chain-balance: FAIL: only $kept engine scan flops in $::env(STITCH_DATABASE)"
  exit 1
}

# Stitch
# stitch.tcl writes chains.txt beside OUT once the chains are accepted.
set ::env(OUT) $::env(STITCH_DIR)/4_place.odb
set expected "core chains are unbalanced: 1 to 2 flops"
if {![catch {source $::env(STITCH_SCRIPT)} message]} {
  puts "chain-balance: FAIL: 16 core flops were stitched with no stop"
  exit 1
}
if {$message ne $expected} {
  puts "chain-balance: FAIL: stopped with '$message', expected '$expected'"
  exit 1
}
puts "chain-balance: stop fired: $message"
puts "chain-balance: PASS"
exit 0
