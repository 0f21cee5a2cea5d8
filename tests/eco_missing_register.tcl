# a copy of the release 1.0 database without the STATUS bit 3 register, which the change list reads
read_db $::env(BASE_DIR)/6_final.odb

set name {u_regs.status\[3\]$_DFF_P_}
set inst [[ord::get_db_block] findInst $name]
if {$inst eq "NULL"} {
  error "$name is not in $::env(BASE_DIR)/6_final.odb"
}
odb::dbInst_destroy $inst

file mkdir $::env(COPY_DIR)/reports
write_db $::env(COPY_DIR)/6_final.odb
file copy -force $::env(BASE_DIR)/6_final.spef $::env(COPY_DIR)/6_final.spef
file copy -force $::env(BASE_DIR)/reports/scan_chains.txt $::env(COPY_DIR)/reports/scan_chains.txt
