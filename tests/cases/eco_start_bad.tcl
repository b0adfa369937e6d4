read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set fill [lindex [$block getFills] 0]
puts "removed fill on [[$fill getTechLayer] getName] at [[$fill getRect] xMin] [[$fill getRect] yMin]"
odb::dbFill_destroy $fill
write_db $::env(BAD_DB)
