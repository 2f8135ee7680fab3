yosys -import

set top $::env(TOP)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $results/lib $reports

# slow corner libraries
# abc reads no gzip, so the libraries are unpacked next to the netlist
set liberty {}
foreach vt $::env(SYNTH_VT) {
    foreach name [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                       SIMPLE_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123] {
        set source $platform/lib/NLDM/asap7sc7p5t_$name.lib
        set target $results/lib/asap7sc7p5t_$name.lib
        if {[file exists $source.gz]} {
            exec gzip -dc $source.gz > $target
        } else {
            file copy -force $source $target
        }
        lappend liberty $target
    }
}
set sequential [lsearch -inline -all $liberty *SEQ_[lindex $::env(SYNTH_VT) 0]_*]
set macro_liberty $platform/lib/NLDM/fakeram7_256x32.lib

set liberty_args {}
foreach lib [concat $liberty $macro_liberty] {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $pattern
}

# cells instantiated by the rtl, the clock gate and the sram, stay black boxes
foreach lib [concat $liberty $macro_liberty] {
    read_liberty -lib -overwrite $lib
}

# rtl
foreach file $::env(RTL_FILES) {
    read_verilog -sv $file
}
chparam -set NUM_CLASSES $::env(NUM_CLASSES) $top
hierarchy -check -top $top
yosys proc

# the valid copies and the reset tree are equal registers by design, and opt_merge would fold each group into one
splitcells */t:\$*dff*
setattr -set keep 1 *vd_input*/t:\$*dff*
setattr -set keep 1 *vd_regs*/w:*reset* %ci1 *vd_regs*/t:\$*dff* %i
setattr -set keep 1 t:ICG*

synth -top $top -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print

# registers take the name of the wire they drive
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flip-flops
dfflibmap -liberty $sequential {*}$dont_use_args
opt

setundef -zero

# logic
set constraints [open $results/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set abc_script {}
if {$::env(ABC_SCRIPT) ne ""} {
    set abc_script [list -script $::env(ABC_SCRIPT)]
}
abc -D $::env(CLOCK_PERIOD) {*}$abc_script {*}$liberty_args {*}$dont_use_args -constr $results/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
