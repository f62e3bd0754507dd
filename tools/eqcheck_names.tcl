# names in a job file
# the checker refuses paths through the build link, so every input is named
# from the real build folder, which the caller sets in base
proc named {path} {
    global base
    if {[string first $base $path] == 0} {
        set path [string range $path [string length $base] end]
    }
    return '$path'
}

proc quoted {paths} {
    return "\[[join [lmap path $paths {named $path}] {, }]\]"
}
