# ============================================================================
# pack_gate.sby : packer output gate against a register loading every edge,
# and the gate shut with the packer off
# ============================================================================

[tasks]
prove
idle

[options]
prove: mode prove
prove: depth 8
idle: mode cover
idle: depth 12
multiclock on

[engines]
smtbmc

[script]
read -formal ICGx1_ASAP7_75t_R.v
read -formal fxr_clock_gate.v fxr_lane_pack.v
read -formal -sv pack_gate_check.sv
prep -top pack_gate_check

[files]
../sim/ICGx1_ASAP7_75t_R.v
../rtl/common/fxr_clock_gate.v
../rtl/lane/fxr_lane_pack.v
pack_gate_check.sv
