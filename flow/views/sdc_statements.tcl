# Constraint files taken apart, for timing a block's instances flat

# The complete commands of an SDC file, comments left out
proc sdc_statements {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set statements {}
  set statement ""
  foreach line $lines {
    append statement $line "\n"
    if {[info complete $statement]} {
      set statement [string trim $statement]
      if {$statement ne "" && ![string match "#*" $statement]} {
        lappend statements $statement
      }
      set statement ""
    }
  }
  if {[string trim $statement] ne ""} {
    error "$file ends inside a command"
  }
  return $statements
}

proc names_ports {statement} {
  return [string match "*get_ports*" $statement]
}
