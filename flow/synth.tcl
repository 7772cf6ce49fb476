# ============================================================================
# synth.tcl: Yosys synthesis of aqm to sg13g2 cells
# ============================================================================

yosys -import

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set top          aqm
set clk_period   8571
set driver_cell  sg13g2_buf_4
set abc_load_ff  6.0
set tie_high     {sg13g2_tiehi L_HI}
set tie_low      {sg13g2_tielo L_LO}
set pass_buffer  {sg13g2_buf_1 A X}
set sram_macros  {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SYNTH_TRIAL=1 is the count for a FWD_DEPTH trial. It maps as the real run
# does, because the default ABC script gives about a third fewer cells, but
# writes no netlist. Give it its own SYNTH_OUT.
set out_dir   [env_or SYNTH_OUT build/synth]

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
set threads   [env_or THREADS 8]
set fwd_depth [env_or FWD_DEPTH ""]
set trial     [env_or SYNTH_TRIAL 0]
file mkdir $out_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib     $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ----------------------------------------------------------------------------
# Platform cell restrictions
# ----------------------------------------------------------------------------

# DONT_USE_CELLS is read from the platform's config.mk where it lies. The
# list includes sg13g2_slgcp_1, which only the clock gate wrapper instantiates.
set config [open $platform_dir/config.mk]
set dont_use {}
set in_list 0
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> rest]} {
    set in_list 1
    set line $rest
  }
  if {$in_list} {
    set continued [regexp {\\\s*$} $line]
    regsub {\\\s*$} $line "" line
    lappend dont_use {*}$line
    set in_list $continued
  }
}
close $config
if {[llength $dont_use] == 0} {
  error "no DONT_USE_CELLS found in $platform_dir/config.mk"
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
puts "dont_use: $dont_use"

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib
foreach macro $sram_macros {
  read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}

# The file list is design.json's when it exists, else every rtl/*.sv.
# SYNTH_SOURCES overrides both (a stand-in during bring-up).
if {[env_or SYNTH_SOURCES ""] ne ""} {
  set sources $::env(SYNTH_SOURCES)
} elseif {[file exists design.json]} {
  set json [open design.json]
  set text [read $json]
  close $json
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> file_list]} {
    error "design.json has no files list"
  }
  set sources {}
  foreach {match name} [regexp -all -inline {"([^"]+)"} $file_list] {
    lappend sources $name
  }
} else {
  set sources [lsort [glob rtl/*.sv]]
}
foreach source $sources {
  if {![file readable $source]} {
    error "source $source not readable"
  }
}

set slang_args [list -j $threads --top $top]
if {$fwd_depth ne ""} {
  lappend slang_args -G FWD_DEPTH=$fwd_depth
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# No clockgate pass: the only clock gates are the wrapper's sg13g2_slgcp_1.
# Carry chains map to Kogge-Stone lookahead for speed.
synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flops are named after the register they hold, so that equivalence and
# scan stitching can find them.
opt_clean -purge
splitnets
yosys rename -wire -move-to-cell t:\$*dff* t:\$*DFF*

# A register that drives an output port would take the port's name
# (deq_buf[3]), and a SPEF reader then takes the port net's nodes for pins of
# that flop. Such flops get a _reg suffix.
tee -q -o $out_dir/ports.txt select -list x:*
tee -q -o $out_dir/flops.txt select -list t:\$*dff* t:\$*DFF*
set ports {}
foreach line [split [read_file $out_dir/ports.txt] "\n"] {
  if {[regexp [format {^%s/(.+)$} $top] $line -> port]} {
    lappend ports $port
  }
}
yosys cd $top
foreach line [split [read_file $out_dir/flops.txt] "\n"] {
  if {[regexp [format {^%s/([^\[]+)(\[\d+\])?$} $top] $line -> stem bit] && $stem in $ports} {
    yosys rename "\\$stem$bit" "\\${stem}_reg$bit"
  }
}
yosys cd
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

techmap -map $platform_dir/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# ABC's default script maps slow logic on this kit. The ORFS script named
# abc_area maps for delay (map -B 0.9 with buffering and sizing), so it is
# used here despite its name.
# ABC takes its load in fF, and most of its outputs are flop inputs, so it
# gets the platform's ABC_LOAD_IN_FF rather than the 20 fF of the ports.
set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $driver_cell"
puts $constraint "set_load $abc_load_ff"
close $constraint
abc -D $clk_period -script $::env(FLOW_HOME)/scripts/abc_area.script \
  -liberty $cell_lib {*}$dont_use_args -constr $constraint_file

# Remove ABC's buffers. Placement repair buffers by the real wires, and the
# figures below are counted without them.
set buffer_map $out_dir/remove_buffers.v
set map [open $buffer_map w]
foreach size {1 2 4 8 16} {
  puts $map "module sg13g2_buf_$size (input A, output X);\n  assign X = A;\nendmodule"
}
close $map
techmap -map $buffer_map t:sg13g2_buf_*
opt_clean -purge

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------

tee -o $out_dir/check.txt check -mapped
check -assert -mapped
tee -o $out_dir/stat.txt stat -liberty $cell_lib

if {!$trial} {
  write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
}

# Figures from the stat table: every sg13g2 cell, less buffers and ties.
set stat [open $out_dir/stat.txt]
set text [read $stat]
close $stat
set cells   0
set buffers 0
set ties    0
set flops   0
set gates   0
set area    0.0
foreach {match count name} [regexp -all -inline -line {^\s+(\d+)\s+(?:[\d.E+-]+\s+)?(sg13g2_\w+)\s*$} $text] {
  incr cells $count
  if {[string match sg13g2_buf_* $name]} {incr buffers $count}
  if {[string match sg13g2_tie* $name]}  {incr ties $count}
  if {[regexp {^sg13g2_s?df} $name]}     {incr flops $count}
  if {[string match sg13g2_slgcp* $name]} {incr gates $count}
}
if {$cells == 0} {
  error "no sg13g2 cells parsed from $out_dir/stat.txt"
}
if {![regexp {Chip area for (?:top )?module '\\?aqm':\s+([\d.]+)} $text -> area]} {
  error "no chip area parsed from $out_dir/stat.txt"
}
if {!$trial} {
  set area_file [open $out_dir/area.txt w]
  puts $area_file "cell_area_um2 $area"
  close $area_file
}

set logic_cells [expr {$cells - $buffers - $ties}]
puts [format "SYNTH cells=%d (without %d buffers and %d ties) flops=%d clock_gates=%d area_um2=%.1f fwd_depth=%s" \
  $logic_cells $buffers $ties $flops $gates $area [expr {$fwd_depth eq "" ? "default" : $fwd_depth}]]
