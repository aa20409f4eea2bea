# Top abstract

set database $::env(WSB_TOP_DB)
if {![file readable $database]} {
  puts "FAIL: $database is missing"
  exit 1
}
read_db $database
write_abstract_lef -bloat_occupied_layers $::env(WSB_LEF)
puts "handoff: wrote $::env(WSB_LEF)"
