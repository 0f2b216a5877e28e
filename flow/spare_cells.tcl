# Rows of the spare list as lists {band island name type x_um y_um orient}.
proc read_spare_list {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set rows {}
    foreach line [split $text \n] {
        if {$line eq "" || [string match #* $line] || [string match band,* $line]} continue
        set fields [split $line ,]
        if {[llength $fields] != 7} { error "$path: unreadable line '$line'" }
        lappend rows $fields
    }
    if {![llength $rows]} { error "$path: no spare cells" }
    return $rows
}
