# Check results and inputs

set passed 0
set failed 0

proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc require_env {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL setup: $name is not set or names no file"
        puts "CHECK 0 passed, 1 failed"
        exit 1
    }
    return $::env($name)
}
