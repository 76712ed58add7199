# each partition's own insertion delay at SS, the mean register clock arrival of its final report
proc partition_latencies {} {
  set latencies {}
  foreach partition $::partitions {
    set file [open $partition/final_SS.txt]
    set found [regexp -line {^mean register clock arrival ([-0-9.]+) ps} [read $file] line latency]
    close $file
    if {!$found} {
      error "no mean register clock arrival in $partition/final_SS.txt"
    }
    dict set latencies [file tail $partition] $latency
  }
  return $latencies
}
