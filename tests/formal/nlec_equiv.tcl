# Miter of the original RTL and one mutant for nlec_equiv.sby, whose task is the argument

# Settings of the mutant, one a line in settings.txt
# REGISTER is never compared, REGISTER=CONDITION is compared while CONDITION
# (a register of the original) is high, and INPUT=0 or INPUT=1 holds a one-bit
# input. Registers may use * and take brackets literally.
set own {}
set held {}
set listed [open settings.txt]
foreach line [split [read $listed] "\n"] {
  lassign [split $line =] name value
  if {$name eq ""} {
    continue
  } elseif {$value eq "0" || $value eq "1"} {
    lappend held $name $value
  } else {
    lappend own $name $value
  }
}
close $listed

# Macros by their pins only
# Their ports come from the models, and their contents are never needed: the
# read data becomes one free input shared by both copies, and every input pin
# is compared in every step, so both copies' macros would return the same data.
yosys read_verilog -lib fakeregfile_128x64.v fakeregfile_64x64.v

# Both copies, the invariants in the original alone
yosys read_slang --threads 1 -f original.f ICGx1_ASAP7_75t_R.sv TIEHIx1_ASAP7_75t_L.sv TIELOx1_ASAP7_75t_L.sv nlec_invariants.sv --top lesath_nlec
yosys rename lesath_nlec nlec_original
yosys read_slang --threads 1 -f mutant.f ICGx1_ASAP7_75t_R.sv TIEHIx1_ASAP7_75t_L.sv TIELOx1_ASAP7_75t_L.sv --top lesath_nlec
yosys rename lesath_nlec nlec_mutant

# Start of zeros, as in the sign-off
yosys memory_map
yosys opt_clean
yosys zinit -all nlec_original nlec_mutant
yosys expose -evert nlec_original/t:fakeregfile_* nlec_mutant/t:fakeregfile_*

# Registers and latches as ports
# Each one is cut: its output is compared, and its readers get an input of
# their own (name.i). A register of the settings keeps its readers, so that
# each copy goes on reading its own.
set shared {nlec_original/w:* nlec_mutant/w:* %u}
set kept {}
foreach {register condition} $own {
  yosys select -assert-min 1 nlec_original/w:$register
  lappend shared nlec_original/w:$register %d nlec_mutant/w:$register %d
  lappend kept nlec_original/w:$register nlec_mutant/w:$register
}
yosys expose -dff -cut {*}$shared
if {[llength $kept] > 0} {
  yosys expose -dff {*}$kept
}
yosys select -write cut.txt nlec_original/i:*.i

yosys miter -equiv -flatten -make_outcmp nlec_original nlec_mutant nlec_miter
yosys hierarchy -top nlec_miter
yosys cd nlec_miter

# Both copies read the original's registers
# Each mutant register is compared with the original's at every step, so by
# induction the mutant's own registers would hold the same values. Reading the
# original's lets identical logic merge, which leaves the solver only the cone
# that the mutant changed.
set cut [open cut.txt]
foreach line [split [read $cut] "\n"] {
  if {$line ne ""} {
    set state [string range [lindex [split $line /] 1] 0 end-2]
    yosys delete -port "in_$state.i"
    yosys connect -set "in_$state.i" "gold_$state"
  }
}
close $cut

foreach {name value} $held {
  yosys select -assert-count 1 w:in_$name
  yosys delete -port in_$name
  yosys connect -set in_$name 1'b$value
}

# One assertion for each output, register, latch and macro pin
yosys select -write compared.txt o:cmp_*
set compared [open compared.txt]
set count 0
foreach line [split [read $compared] "\n"] {
  if {$line ne ""} {
    set signal [string range [lindex [split $line /] 1] 4 end]
    set enable {}
    foreach {register condition} $own {
      if {[string match [string map {\[ \\\[ \] \\\]} $register] $signal]} {
        if {$condition eq ""} {
          set enable never
        } else {
          yosys select -assert-count 1 w:gold_$condition
          set enable [list -if gold_$condition]
        }
      }
    }
    if {$enable ne "never"} {
      yosys add -assert cmp_$signal {*}$enable
      incr count
    }
  }
}
close $compared
yosys autoname t:\$assert

# Only what the assertions read
yosys delete -port o:*
yosys setattr -unset keep w:* c:*
yosys cd ..
yosys opt -keepdc -fast
yosys opt_clean

# A mutant that leaves no comparison open changed nothing
yosys select -assert-min 1 nlec_miter/t:\$assert
set open [lindex [yosys tee -q -s result.string select -count nlec_miter/t:\$assert] 0]
yosys log "Miter: $count signals compared, $open left to the solver"
yosys select -list nlec_miter/t:\$assert

if {[lindex $argv 0] eq "bounded"} {
  yosys read_verilog -formal nlec_full_rate.v
  yosys proc
  yosys hierarchy -top nlec_full_rate
  yosys flatten
}
