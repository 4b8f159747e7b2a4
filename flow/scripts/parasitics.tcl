# Extracted parasitics and the database they belong to

# Connectivity digest
# Every net's pins, by cell and pin name. Sizing leaves it alone; a buffer, a moved
# pin or a renamed net changes it, and a SPEF extracted before such a change no longer
# fits the database (STA-1651 on the pins that moved).
proc connectivity_digest {} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    lappend lines "[$net getName] [lsort $pins]"
  }
  set file [file tempfile path]
  puts $file [join [lsort $lines] "\n"]
  close $file
  set digest [lindex [exec md5sum $path] 0]
  file delete $path
  return $digest
}

proc write_spef_digest {spef} {
  set file [open $spef.digest w]
  puts $file [connectivity_digest]
  close $file
}

# Reads a SPEF after checking that it was extracted from this very netlist. A stage
# whose SPEF is older than its database stops here.
proc read_matching_spef {spef args} {
  if {![file readable $spef.digest]} {
    error "parasitics: $spef has no digest of the netlist it was extracted from"
  }
  set file [open $spef.digest]
  set recorded [string trim [read $file]]
  close $file
  set current [connectivity_digest]
  if {$recorded ne $current} {
    error "parasitics: $spef was extracted from another netlist than this database's ($recorded, now $current)"
  }
  read_spef {*}$args $spef
}
