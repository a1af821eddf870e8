yosys -import

set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out build/lane_synth
file mkdir $out

read_slang rtl/blend_lane.sv
hierarchy -top blend_lane
synth -flatten -top blend_lane

dfflibmap -liberty $liberty
abc -D 7500 -liberty $liberty -script flow/lane_synth/lane_abc.script -constr flow/lane_synth/lane_abc.constr
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys rename -wire -suffix _reg t:sg13g2_dfrbpq_1

tee -o $out/blend_lane.stat stat -liberty $liberty
write_verilog -noattr $out/blend_lane.v
