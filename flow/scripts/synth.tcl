# ============================================================================
# synth.tcl  Yosys synthesis to ASAP7 cells at the slow corner
# ============================================================================

yosys -import

set top       $::env(RTL_TOP)
set build_dir $::env(BUILD_DIR)
set threads   $::env(THREADS)
file mkdir $build_dir/reports $build_dir/synth

# Liberty
set primary_vt [lindex $::env(VT_LIST) 0]
set primary_tag [string map {VT ""} $primary_vt]
set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline -glob $::env(SLOW_LIBS) "*SEQ_${primary_vt}_SS*"]

foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib -overwrite $lib
}

# SRAMs stay black boxes with their Liberty pins
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib -overwrite $lib
}
foreach lib $::env(BLOCK_SLOW_LIBS) {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --threads $threads]
foreach dir $::env(RTL_INCLUDE_DIRS) {
  lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
foreach block $::env(BLOCKS) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# slang leaves init attributes that the flops of the kit cannot hold
setattr -unset init
hierarchy -check -top $top

# Register arrays
# read_slang makes a memory of every unpacked array.  The memory pass of
# synth would share its write ports across neighbouring words and widen it
# to rows of four, so the flops were named by row (timer[0][67] for
# timer[3][16]).  Each array is mapped to flops here, word by word under its
# RTL name.  The SRAMs are macro instances and are not touched.
memory_collect
memory_map

# ============================================================================
# Coarse and fine synthesis
# ============================================================================

synth -top $top -flatten -run :fine
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# Register names
# Flops are named after the nets they drive, so equivalence and scan
# reports keep the RTL names.
splitnets
yosys rename -wire t:*DFF*

# Clock gating
# Each set of flops with one enable gets an ICG.  Its test enable is tied
# low here and connected to the scan enable after floorplan.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# ============================================================================
# Mapping
# ============================================================================

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

set constraints $build_dir/synth/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_$primary_tag"
puts $channel "set_load 3.9"
close $channel

abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints

setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
opt_clean -purge

# ============================================================================
# Checks and reports
# ============================================================================

tee -o $build_dir/reports/synth_check.txt check -mapped
check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args

# Cells by threshold voltage
set channel [open $build_dir/reports/synth_stat.txt r]
set stat_text [read $channel]
close $channel
set totals [dict create L 0 R 0 SL 0 other 0]
set all 0
foreach line [split $stat_text "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)_ASAP7_75t_(L|R|SL)\s*$} $line -> count cell tag] ||
      [regexp {^\s+(\d+)\s+(\S+)_ASAP7_75t_(L|R|SL)\s*$} $line -> count cell tag]} {
    dict incr totals $tag $count
    incr all $count
  }
}
set channel [open $build_dir/reports/synth_vt.txt w]
puts $channel [format "%-8s %8s %7s" Vt cells share]
foreach tag {L R SL} {
  set count [dict get $totals $tag]
  set share [expr {$all ? 100.0 * $count / $all : 0.0}]
  puts $channel [format "%-8s %8d %6.1f%%" $tag $count $share]
}
puts $channel [format "%-8s %8d" total $all]
close $channel
log [exec cat $build_dir/reports/synth_vt.txt]

write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
