# Three clusters in four go, which takes 1% to 2% down to a half at most.
set removed 0
foreach cluster [clusters] {
  if { [scan $cluster %d] % 4 } {
    delete_cluster $cluster
    incr removed
  }
}
puts "planted: $removed clusters removed"
