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
