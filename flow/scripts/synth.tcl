# ============================================================================
# synth.tcl : Yosys synthesis of ldm at the slow corner
# ============================================================================

yosys -import
source flow/ldm/setup.tcl

# ---------------------------------------------------------------------------
# Libraries and RTL
# ---------------------------------------------------------------------------
foreach lib [concat $cell_libs(slow) $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The SECDED functions of the package unroll about 60,000 loop steps in the
# input writer, above the frontend's default limit of 4,000.
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --unroll-limit 1000000 --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------
# Units keep their hierarchy until the netlist is written, so that cells are
# counted by module. The generic ABC pass and the stock adder map are left
# out, because the delay mapping below gives faster carry chains on ASAP7.
# Buffering is left to placement repair, which sees the wires.
#
# The coarse steps of synth are run one by one, so that every flop keeps
# the name and width of its RTL register and the RTL comparison pairs them
# by name. fsm, opt_mem and memory_dff are left out: they recode state
# registers, drop constant bit lanes of register arrays (which renumbers
# the bits above), and move address and data registers into table read
# ports. The keep stops opt_merge from joining flops with equal inputs. It
# is set again on the flops of the mapped arrays, and taken off after the
# rename, when no later pass merges flops.
setattr -set keep 1 {t:$*ff*}
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt

opt_mem_priority
opt_mem_feedback
memory_bmux2rom
opt_clean
memory_share
opt_mem_widen
opt_clean
memory_collect
memory_map
setattr -set keep 1 {t:$*ff*}

synth -top $design -noabc -run fine:

# flops keep the names of their registers
chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:*DFF*
setattr -unset keep t:*DFF*
opt_clean -purge

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach lib $cell_libs(slow) {
  lappend liberty_args -liberty $lib
}

# Flops that share an enable are gated by one ICG, which replaces the enable
# multiplexer of each flop. Its test enable is tied low here and joined to
# scan_en by the scan stage.
#
# With sram_facing_ungated set, the flops that face an SRAM keep their
# enable multiplexers instead, so that they sit at the SRAMs' gate depth.
if {$sram_facing_ungated} {
  # The SRAMs sit behind their unit's root gate only, so the registers that
  # face them keep their enable multiplexers and stay at the same gate depth:
  # idle gating then adds no skew on the SRAM paths. They are the flops that
  # drive an SRAM input, or take an SRAM output, through logic alone, found
  # on a flattened copy of the design and named again in its hierarchy.
  design -save hierarchy
  flatten
  select -set srams {t:fakeram7_*}
  select -set facing @srams %ci1 %cie* %ci1 @srams %co1 %coe* %co1 %u {t:$_*DFF*} %i
  tee -q -o $build/facing_registers.txt select -list @facing
  design -load hierarchy

  tee -q -o $build/facing_modules.txt select -list-mod *
  set instances {}
  set handle [open $build/facing_modules.txt]
  foreach module [split [read $handle] "\n"] {
    if {[regexp "^\\S+\\\$$design\\.(\\S+)\$" $module -> path]} {
      dict set instances $path $module
    }
  }
  close $handle
  set handle [open $build/facing_registers.txt]
  set facing_count 0
  select -none
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^[^/]+/(.+)$} $line -> name]} {
      continue
    }
    # the cell's module is that of the longest instance path before its name
    set module $design
    set cell $name
    set longest ""
    dict for {path candidate} $instances {
      if {[string first "$path." $name] == 0 && [string length $path] > [string length $longest]} {
        set longest $path
        set module $candidate
        set cell [string range $name [expr {[string length $path] + 1}] end]
      }
    }
    select -add [string map {[ \\[ ] \\]} "$module/$cell"]
    incr facing_count
  }
  close $handle
  select -set facing %
  select -clear
  select -assert-count $facing_count @facing
  puts "synth: $facing_count SRAM-facing flops keep their enables"
  clockgate -pos ICGx1_ASAP7_75t_$flop_tag ENA:CLK:GCLK -tie_lo SE -min_net_size 4 * @facing %d
} else {
  clockgate -pos ICGx1_ASAP7_75t_$flop_tag ENA:CLK:GCLK -tie_lo SE -min_net_size 4
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer"
puts $handle "set_load 3.9"
close $handle

abc -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf $buffer A Y
check -assert -mapped

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------
tee -o $reports/synth_cells.txt stat -top $design {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

flatten
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
