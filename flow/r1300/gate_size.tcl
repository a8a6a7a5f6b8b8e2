# The top's clock gates in the clock tree's threshold (1.30 GHz top)
#
# The RTL instantiates the kit's ICGx1 in RVT for each of the top's 24
# clock gates. Its delay grows 2.4 times from FF to SS, against 1.45 times
# for the tree's LVT buffers, so the registers behind a gate move against
# the ungated ones from one corner to the other. The port budgets count
# from the register nearest the mean arrival at every corner, which was a
# gated one, and the resolution registers' clocks came 43.6 ps before it at
# SS and 45.6 ps after it at FF: their input window lost both ways, setup
# at SS and hold at FF on the same registers (runs/release-1.3.rst). Each
# gate of R1300_GATE_FROM becomes R1300_GATE_TO, before global placement so
# that the tree is built on the new delays. A change of size and threshold
# of the same function, like repair's.

proc r1300_gate_size {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set to [$db findMaster $::env(R1300_GATE_TO)]
  if {$to eq "NULL"} {
    error "gate_size: no master $::env(R1300_GATE_TO)"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(R1300_GATE_FROM)} {
      if {![$inst swapMaster $to]} {
        error "gate_size: [$inst getName] could not take $::env(R1300_GATE_TO)"
      }
      incr swapped
    }
  }
  if {$swapped == 0} {
    error "gate_size: no instance of $::env(R1300_GATE_FROM)"
  }
  puts "gate_size: $swapped clock gates from $::env(R1300_GATE_FROM) to $::env(R1300_GATE_TO)"
}

r1300_gate_size
