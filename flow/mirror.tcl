read_db placed.odb
optimize_mirroring
write_db mirrored.odb
