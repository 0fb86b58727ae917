# Partition database with one buffer whose name no flow step gives

read_db $::env(ODB)
set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] spare_buffer_0]
puts "added [$buffer getName]"
write_db $::env(OUT)
