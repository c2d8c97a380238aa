# Release 1.1's top layout as a database for the ECO sign-off's frozen check

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(FROZEN_DEF)
write_db $::env(FROZEN_DB)
puts "frozen start: $::env(FROZEN_DB) written from $::env(FROZEN_DEF)"
