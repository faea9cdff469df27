# records of a plan file from scripts/floorplan_plan.py, each a list of its tab-separated fields
proc read_plan {part} {
    set file [open $::build_dir/plan/$part.tsv]
    set records [lmap line [split [string trimright [read $file] \n] \n] { split $line \t }]
    close $file
    return $records
}

proc plan_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "plan names $name, which the design lacks"
    }
    return $inst
}
