foreach name {CASE_DB WIRE_DB} {
  if {![info exists ::env($name)]} { error "usage: CASE_DB=GOOD.odb WIRE_DB=BAD.odb openroad -exit -no_init [info script]" }
}
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# One signal net of the routed block gets a stretch of wire on M8.
set net [odb::dbNet_create $block case_wire_on_m8]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 20000 40000
$encoder addPoint 60000 40000
$encoder end
puts "net [$net getName] routed on M8"
write_db $::env(WIRE_DB)
