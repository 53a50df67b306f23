# signal routing allowed up to M8, which must carry only the grid
read_db $::env(ODB)
set_routing_layers -signal M2-M8
write_db $::env(OUTPUT)
