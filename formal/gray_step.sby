# ============================================================================
# gray_step.sby : FIFO pointer code proof, depths 6 to 12
# ============================================================================

[tasks]
depth6
depth7
depth8
depth9
depth10
depth11
depth12

[options]
mode prove
multiclock on
depth 4

[engines]
smtbmc

[script]
read -formal ICGx1_ASAP7_75t_R.v
read -formal fxr_sync.v fxr_clock_gate.v fxr_lane_fifo.v
depth6:  chparam -set DEPTH 6 fxr_lane_fifo
depth7:  chparam -set DEPTH 7 fxr_lane_fifo
depth8:  chparam -set DEPTH 8 fxr_lane_fifo
depth9:  chparam -set DEPTH 9 fxr_lane_fifo
depth10: chparam -set DEPTH 10 fxr_lane_fifo
depth11: chparam -set DEPTH 11 fxr_lane_fifo
depth12: chparam -set DEPTH 12 fxr_lane_fifo
prep -top fxr_lane_fifo

[files]
../sim/ICGx1_ASAP7_75t_R.v
../rtl/common/fxr_sync.v
../rtl/common/fxr_clock_gate.v
../rtl/lane/fxr_lane_fifo.v
