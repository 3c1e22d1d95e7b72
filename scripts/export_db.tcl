# Database for the checks from a DEF

source flow/setup.tcl
read_views
read_def $::env(EXPORT_DEF)

# Write the database that the sign-off command reads, with every view it needs
write_db $::env(EXPORT_DB)
puts "export: wrote $::env(EXPORT_DB)"
