# Reads the sign-off run's own layout, parasitics and constraints as read, so that each
# path is the one that the sign-off timing judged. PATHS_LIBS holds its Liberty list.
foreach library $env(PATHS_LIBS) {
    read_liberty $library
}
read_db $env(PATHS_ODB)
read_spef $env(PATHS_SPEF)
read_sdc $env(PATHS_SDC)

foreach endpoint [split [string trim $env(PATHS_ENDPOINTS)] ","] {
    puts "@@PATH $endpoint"
    report_checks -path_delay $env(PATHS_DELAY) -to [get_pins $endpoint] -format json
    puts "@@END"
}
