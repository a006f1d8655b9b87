# Clock case database

# Read the cells and write the case's placement as a database
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
puts "clock case: wrote $::env(CASE_ODB) from $::env(CASE_DEF)"
