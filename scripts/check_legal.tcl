# Legal placement and connected supplies of a placed database
# openroad -exit -no_init -no_splash scripts/check_legal.tcl with DB set in the environment

read_db $::env(DB)

# placement legality, macros included
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  exit 1
}

# every supply pin on a supply net of its kind
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr loose] <= 5} { puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$loose > 0} {
  puts "FAIL $loose supply pins unconnected"
  exit 1
}

# every supply net in one piece and reaching its instances
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL check_power_grid $net: $message"
    exit 1
  }
  puts "$net grid connected"
}

puts "LEGAL CHECK PASSED"
