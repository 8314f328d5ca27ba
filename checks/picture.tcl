foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) $::env(OUT)
if {![file exists $::env(OUT)] || [file size $::env(OUT)] == 0} {
    error "no picture written to $::env(OUT)"
}
