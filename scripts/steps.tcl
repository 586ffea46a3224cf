# Check steps

set threads [expr {[info exists env(CHECK_THREADS)] ? $env(CHECK_THREADS) : 4}]

# Print the check's verdict and leave with its status
proc verdict {passed figure} {
    puts "$::check_title [expr {$passed ? "PASS" : "FAIL"}]: $figure"
    exit [expr {$passed ? 0 : 1}]
}

# Name the tool of a command line, also behind taskset -c CORES
proc tool_name {command} {
    return [file tail [lindex $command [expr {[lindex $command 0] eq "taskset" ? 3 : 0}]]]
}

# Run one tool with its output in a log, and return its exit status
proc run_status {log args} {
    set tool [tool_name $args]
    puts "$::check_name: running $tool, log in $log"
    set started [clock seconds]
    set status 0
    if {[catch {exec {*}$args > $log 2>@1} message options]} {
        set code [dict get $options -errorcode]
        switch -- [lindex $code 0] {
            CHILDSTATUS {
                set status [lindex $code 2]
            }
            CHILDKILLED {
                set status "killed by [lindex $code 2]"
            }
            default {
                puts "$::check_name: $tool did not start: $message"
                verdict 0 "could not run $tool"
            }
        }
    }
    puts "$::check_name: $tool ended with status $status after [expr {[clock seconds] - $started}] s"
    return $status
}

# Run one tool, and fail the check if it stops with an error
proc run_logged {log args} {
    if {[run_status $log {*}$args] ne "0"} {
        set channel [open $log]
        set lines [split [string trimright [read $channel]] \n]
        close $channel
        foreach line [lrange $lines end-9 end] {
            puts "    $line"
        }
        verdict 0 "[tool_name $args] failed, see $log"
    }
}

# Read a whole file, failing the check if it is missing
proc read_file {path} {
    if {![file readable $path]} {
        verdict 0 "missing file $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# List the SRAM models of the simulations, from CHECK_SRAM_MODELS or else rtl/macros
proc sram_models {} {
    if {[info exists ::env(CHECK_SRAM_MODELS)] && [string trim $::env(CHECK_SRAM_MODELS)] ne ""} {
        set models $::env(CHECK_SRAM_MODELS)
    } else {
        set models [lsort [glob -nocomplain rtl/macros/*.sv]]
    }
    if {![llength $models]} {
        verdict 0 "no SRAM models found"
    }
    foreach model $models {
        if {![file readable $model]} {
            verdict 0 "missing SRAM model $model"
        }
    }
    return $models
}

# Name the testbench file, from CHECK_BENCH or else tb/cgeq_tb.sv
proc bench_file {} {
    set bench [expr {[info exists ::env(CHECK_BENCH)] ? $::env(CHECK_BENCH) : "tb/cgeq_tb.sv"}]
    if {![file readable $bench]} {
        verdict 0 "missing testbench $bench"
    }
    return $bench
}

# Make a folder for the bench to run in, with its case folder as tests/cases, and return the folder's full path
# The bench reads each case from tests/cases below the folder that it runs in, so a case folder from CHECK_CASES
# is linked there.
proc bench_folder {folder} {
    set cases [expr {[info exists ::env(CHECK_CASES)] ? $::env(CHECK_CASES) : "tests/cases"}]
    if {![file isdirectory $cases]} {
        verdict 0 "missing case folder $cases"
    }
    set folder [file join [pwd] $folder]
    file mkdir $folder/tests
    file link -symbolic $folder/tests/cases [file join [pwd] $cases]
    puts "$::check_name: bench cases from $cases"
    return $folder
}

# Run a script in another folder, and come back
proc in_folder {folder script} {
    set here [pwd]
    cd $folder
    catch {uplevel 1 $script} result options
    cd $here
    return -options $options $result
}
