yosys -import

set level $::env(LEVEL)
set out $::env(BUILD)
set libs $::env(SYNTH_LIB_DIR)
set platform $::env(PLATFORM_DIR)

# CELL VIEWS
# Flops and clock gates come from RVT, logic from LVT. SLVT is left to the
# timing repair after placement.
set seq_lib $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  lappend logic_libs $libs/asap7sc7p5t_$group.lib
}
read_liberty -lib $seq_lib
foreach lib $logic_libs {
  read_liberty -lib $lib
}
read_liberty -lib $platform/lib/NLDM/fakeram7_256x34.lib

# RTL
# Partitions below the top are read first, each as its own top, and kept as
# port-only black boxes.
set files $::env(RTL_FILES)
set lanes 1
if {[info exists ::env(EXU_LANES)]} {
  set lanes $::env(EXU_LANES)
}
foreach module $::env(BLACKBOXES) {
  read_slang -D EXU_LANES=$lanes --top $module {*}$files
  blackbox $module
  set files [lsearch -all -inline -not $files */$module.sv]
}
read_slang -D EXU_LANES=$lanes --top $level {*}$files
chformal -remove
hierarchy -check -top $level

# REGISTER ARRAYS
# The top's register arrays are mapped to flops before the memory passes.
# opt_mem_widen packed four load-table entries into one word, and the flops
# then carried the wide word's index in their names, so that they were
# paired with the wrong RTL registers when the netlist was compared with
# the RTL. The partitions' netlists are left as they were.
if {$level eq "bomarea_exu"} {
  yosys proc
  flatten
  opt_clean

  # PORT REGISTERS
  # Registers with equal inputs were merged, so that one flop drove a
  # south pin and a west pin 300 um apart (sb_release_warp and fault_warp).
  # Every flop that drives an output is kept as its own. An output reaches
  # its register through the port's alias wire, hence three steps.
  setattr -set keep 1 o:* %ci3 t:\$dff %i
  memory_collect
  memory_map
  opt_clean
}

# GENERIC SYNTHESIS
# Carry chains become Kogge-Stone trees before mapping, and the kit's adder
# cells are not used: the stock ripple structure left the FMA's 78-bit sums
# 200 ps over the cycle, and ABC does not rebuild it.
synth -top $level -flatten -noabc -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $level -noabc -run fine:
opt_clean -purge

# FLOPS
# Flops take the name of the register that they hold. Nets are split first,
# so that the bits of a memory's read register get names of their own.
yosys splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
# DFFHQx4 has no scan twin, so every flop is mapped to the DFFHQN family.
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_R -dont_use *ASRH* -dont_use DFFL*
opt -undriven

# LOGIC
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -D $::env(CLOCK_PERIOD_PS) -script $::env(FLOW_DIR)/synth/abc_speed.script {*}$liberty_args {*}$dont_use -constr $out/abc.constr
setundef -zero
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert

# REPORTS
set stat_args [list -liberty $seq_lib -liberty $platform/lib/NLDM/fakeram7_256x34.lib]
foreach lib $logic_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/1_synth.stat stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
