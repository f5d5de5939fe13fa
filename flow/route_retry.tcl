# DETAILED ROUTE WITH RETRY
# The detailed router can stop on a pin of a net that no edit touched, which it finds without an access
# point once cells beside it have changed (DRT-1231, seen on run 012b's ECO database and on run 014's
# patch route). Such a net loses its wire too, keeps its guides, and the route starts again, up to six
# times. Run 046's apply route stopped three times, at a different untouched pin each time and one
# optimization iteration further on the third. The caller names the router's report and a word for its
# messages.
proc route_with_retry {report stage} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt >= 6} {
      error "$stage: detailed route failed on attempt $attempt: $message"
    }
    foreach {match pin} $pins {
      set net [[db_iterm $pin] getNet]
      puts "$stage: attempt $attempt stopped at $pin; net [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# A pin by its full name, either as the database writes it or as the timer does (which differ in the
# escaping of bus brackets).
proc db_iterm {pin} {
  set cut [string last / $pin]
  if {$cut > 0} {
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1} {
    error "no single pin $pin"
  }
  return [sta::sta_to_db_pin $sta_pin]
}

# The signal nets that a router's report names as sources of its violations.
proc report_nets {report} {
  set names {}
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend names $name
      }
    }
  }
  close $in
  lsort -unique $names
}
