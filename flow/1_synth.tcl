# ----------------------------------------------------------------
# 1_synth.tcl  Yosys synthesis to ASAP7 cells
# ----------------------------------------------------------------

yosys -import

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/kit.tcl
source flow/$level.cfg.tcl

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

# ABC reads plain text, so the slow-corner Liberty is unpacked under build/.
file mkdir $out_dir/lib
set synth_libs {}
foreach lib [kit_liberty slow $vt_synthesis] {
  set plain $out_dir/lib/[string map {.gz ""} [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend synth_libs $plain
}
set seq_lib [lsearch -inline $synth_libs *SEQ*]

foreach lib [concat $synth_libs $sram_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------

set slang_args [list --top $level --ignore-assertions --keep-hierarchy]
foreach {name value} $synth_parameters {
  lappend slang_args -G $name=$value
}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $level

# ----------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------

synth -top $level -flatten -noabc
opt -purge

# Cells take the names of the registers that they drive, so that paths and
# scan chains read with RTL names.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib $synth_libs {
  if {$lib ne $seq_lib} {
    lappend lib_args -liberty $lib
  }
}
abc -D $synth_period_ps {*}$lib_args {*}$dont_use_args -constr $constraint_file

# Instances of a hardened block keep no parameters, because its netlist
# module has none.
foreach module $synth_blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\(\S+)} $cells]] {
    if {![string match parameter* $name]} {
      setparam -unset $name t:$module
    }
  }
}

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------

file mkdir $out_dir/reports
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
foreach lib [concat $seq_lib $sram_libs] {
  lappend lib_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
