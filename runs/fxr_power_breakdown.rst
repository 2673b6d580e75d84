=====================================================
Power breakdown of Release 1.0
=====================================================

1. Run
======

The breakdown comes from the idle power check's own runs on the layouts of
Release 1.0 (commit 34f9d16, the same final layouts as commit 283c346),
made by ``make signoff`` from a clean checkout of that commit at eight
threads (record "Release 1.0 runs"). That check runs sign-off's power check
eight times: each level, the ``workload`` and ``idle`` bench runs, SS and
TT, on the final netlists with extracted parasitics and the activity of the
top's bench (the partition runs under the top's bench as ``u_lane0`` and
counts four times). ``make power-breakdown POWER_WORK=<that folder>`` then
read the per-instance power tables, the activity and the final netlists of
those runs and sorted every standard cell by part and clock domain
(``scripts/power_breakdown.py``). Its totals equal the check's: 3.980 mW
idle and 28.409 mW full load at SS, 4.245 mW and 34.979 mW at TT.

Parts: the clock tree above or below the clock gates (buffers traced from
each clock port), the clock gates, registers on a free or a gated clock,
the partition's 161 lane capture registers, the lane input paths (port
buffers and the shift-mode delay units in front of the capture
registers, and at the top the buffers in front of the partition pins),
and data logic, which takes the domain of the registers or ports that
reach it. In the idle window no register's data pins switch, so a free
register's idle power is its clock pin's; the clock-pin column for the
full load applies each register cell's idle energy per clock edge to its
clock's toggle rate in that run, and is an estimate.

2. Where the idle power goes
============================

SS, mW, summed from the tables in section 4 (partition figures times four).

=========================================================  ======  ==========
Item                                                       Idle    Full load
=========================================================  ======  ==========
Top core tree above the gates                              1.138   1.137
  of which 32 BUFx10 leaf buffers, one for each SRAM       0.492   0.492
  clock pin (25 fF each)
  of which the rest (trunk, gate and register leaves,      0.646   0.645
  partition pins)
Top free registers (286 core, 36 bus)                      0.297   0.337
Top tree below gates, gates, gated registers, logic, hclk  0.186   7.043
Partition core tree above the gates (x4)                   0.768   0.768
Partition lane-clock tree above the gates (x4)             0.248   0.248
Partition free core registers, 245 (x4)                    0.952   1.220
  of which the 128 packed-word output registers            0.494   0.714
  (u_pack.pk_data_q)
Partition free lane-clock registers, 25 (x4)               0.064   0.080
Partition tree below gates, gates, gated and capture       0.328   17.576
registers, input paths, logic (x4)
Total                                                      3.980   28.409
=========================================================  ======  ==========

The ungated trees carry 2.15 mW (54%) of the idle power and free registers
1.31 mW (33%). Leakage is 0.48 mW at SS (12%), of which 0.30 mW comes from
the 870 SLVT tree buffers: 0.085 mW in the top's 322 and 0.054 mW in each
partition's 137. The 16 SRAMs draw a further 88.1 mW in idle, nearly all of it
the internal power of their 32 clock pins (1.345 pJ an edge in their
view), which every core edge pays whether or not a port is enabled.

By clock domain at SS in idle: ``core_clk`` 3.44 mW (top 1.56, four
partitions 1.88), ``lclk<i>`` 0.50 mW (four partitions 0.48, the top's
port buffers and input paths 0.02) and ``hclk`` 0.05 mW.

3. Registers clocked in idle, and why
=====================================

Section 4 lists them by unit. All are control state, pointers and
synchronizers but one group.

- Partition, 270 of 3,615. Reset and FIFO pointer synchronizers (26) must
  follow the other clock's pointer and reset every cycle; the FIFO's read
  and write pointers, request and select state (46) see the first word
  after idle; the lock unit (50) counts idle and marker positions to time
  out and lose lock, as the specification asks, and holds the status
  outputs; the hunt and align control (12) and the packer's fill level and
  output valid, start and parity flags (11) must react to the first word
  in the cycle it comes. The packer's 128 data output registers
  (``u_pack.pk_data_q``) load every cycle with no enable: in idle their
  inputs hold, so they reload the same value, and nothing in their
  function needs the clock. They take 0.12 mW in each partition, and the
  ungated tree leaves that drive them a further share.
- Partition capture: one of the 161 capture registers (the lane valid) is
  clocked in idle. The 160 data registers stand behind a gate whose enable
  is the lane valid itself in the same cycle, so they take the word on any
  edge that brings one; 0.001 mW in idle.
- Top, 322 of 8,541. The deskew and reassembly pointers, read and write
  enables and overflow flags (22 and 32 in each lane), the deskew and
  output control (15), the expansion's column, commit and valid pipeline
  (38) and the statistics' lock history (4) are the control state that
  must see the first word or commit in its cycle; the register file's
  bus-side and core-side handshakes and synchronizers (47) must follow the
  bus and the other clock. None is a wide datapath register.
- SRAM clock pins (32, not registers): every pin is clocked every core
  cycle, although the register file writes only with its write enable and
  reads only with its read enable.

The two items without a functional reason are the causes that a change
can reach without touching control: the SRAM clock pins with their 32
leaf buffers (0.49 mW of standard cells and some 86 mW in the SRAMs), and
the packer's output registers with their share of the partition's
ungated tree (0.49 mW over four partitions). The next largest, the SLVT
leakage of the trees (0.30 mW), is bound to the clock figures of Release
1.0 that the SLVT trees were chosen for.

4. Tables
=========

The tables below are generated by ``scripts/power_breakdown.py`` (``make power-breakdown``)
from the idle power check's work folder of the Release 1.0 build.

======================================================================
Level top: top level (own cells)
======================================================================

Power by part and clock domain, SS, mW

================================  ========  =====  =====  =========
Part                              Domain    Cells  Idle   Full load
================================  ========  =====  =====  =========
clock tree above gates            core_clk  111    1.138  1.137    
clock tree above gates            hclk      14     0.027  0.027    
clock tree above gates            lclk0     1      0.003  0.003    
clock tree above gates            lclk1     1      0.003  0.003    
clock tree above gates            lclk2     1      0.003  0.003    
clock tree above gates            lclk3     1      0.003  0.003    
clock tree below gates            core_clk  185    0.063  0.845    
clock tree below gates            hclk      12     0.003  0.004    
clock gates                       core_clk  61     0.017  0.048    
clock gates                       hclk      3      0.000  0.000    
registers, free clock             core_clk  286    0.283  0.323    
registers, free clock             hclk      36     0.014  0.014    
registers, gated clock            core_clk  4193   0.015  3.165    
registers, gated clock            hclk      126    0.001  0.001    
lane input paths and delay units  lclk0     161    0.001  0.046    
lane input paths and delay units  lclk1     161    0.001  0.046    
lane input paths and delay units  lclk2     161    0.001  0.046    
lane input paths and delay units  lclk3     161    0.001  0.046    
data logic                        core_clk  15602  0.044  2.630    
data logic                        hclk      1036   0.002  0.002    
data logic                        lclk0     1      0.000  0.000    
data logic                        lclk1     1      0.000  0.000    
data logic                        lclk2     1      0.000  0.000    
data logic                        lclk3     1      0.000  0.000    
data logic                        none      1696   0.002  0.128    
total                                       24013  1.621  8.517    
================================  ========  =====  =====  =========

Power by part and clock domain, TT, mW

================================  ========  =====  =====  =========
Part                              Domain    Cells  Idle   Full load
================================  ========  =====  =====  =========
clock tree above gates            core_clk  111    1.310  1.310    
clock tree above gates            hclk      14     0.028  0.028    
clock tree above gates            lclk0     1      0.003  0.003    
clock tree above gates            lclk1     1      0.003  0.003    
clock tree above gates            lclk2     1      0.003  0.003    
clock tree above gates            lclk3     1      0.003  0.003    
clock tree below gates            core_clk  185    0.009  0.973    
clock tree below gates            hclk      12     0.000  0.001    
clock gates                       core_clk  61     0.021  0.061    
clock gates                       hclk      3      0.000  0.000    
registers, free clock             core_clk  286    0.357  0.407    
registers, free clock             hclk      36     0.018  0.018    
registers, gated clock            core_clk  4193   0.001  3.979    
registers, gated clock            hclk      126    0.000  0.000    
lane input paths and delay units  lclk0     161    0.000  0.058    
lane input paths and delay units  lclk1     161    0.000  0.058    
lane input paths and delay units  lclk2     161    0.000  0.058    
lane input paths and delay units  lclk3     161    0.000  0.058    
data logic                        core_clk  15602  0.004  3.277    
data logic                        hclk      1036   0.000  0.001    
data logic                        lclk0     1      0.000  0.000    
data logic                        lclk1     1      0.000  0.000    
data logic                        lclk2     1      0.000  0.000    
data logic                        lclk3     1      0.000  0.000    
data logic                        none      1696   0.000  0.162    
total                                       24013  1.763  10.461   
================================  ========  =====  =====  =========

SRAM macros (not standard cells, left out of every figure above), mW

======  ======  ======  =========
Corner  Macros  Idle    Full load
======  ======  ======  =========
SS      16      88.142  88.451   
TT      16      88.142  88.454   
======  ======  ======  =========

Leakage by threshold voltage, mW

======  =======  =====  ======  =========  ==========  ============
Corner  Flavour  Cells  Idle    Full load  Tree cells  Tree leakage
======  =======  =====  ======  =========  ==========  ============
SS      RVT      22326  0.0542  0.0434     4           0.0000      
SS      LVT      1292   0.0030  0.0021     0           0.0000      
SS      SLVT     395    0.0951  0.0731     322         0.0851      
TT      RVT      22326  0.0040  0.0032     4           0.0000      
TT      LVT      1292   0.0003  0.0002     0           0.0000      
TT      SLVT     395    0.0142  0.0111     322         0.0127      
======  =======  =====  ======  =========  ==========  ============

Register clock pins, mW (clock-pin power estimated from idle energy per edge)

======  ========  ======================  =====  =======  ==========  ==================  ===========
Corner  Run       Registers               Count  Clocked  Clock pins  All register power  No estimate
======  ========  ======================  =====  =======  ==========  ==================  ===========
SS      idle      registers, free clock   322    322      0.296       0.297               0          
SS      idle      registers, gated clock  4319   0        0.000       0.015               0          
SS      workload  registers, free clock   322    322      0.296       0.337               0          
SS      workload  registers, gated clock  4319   4319     1.822       3.166               0          
TT      idle      registers, free clock   322    322      0.375       0.375               0          
TT      idle      registers, gated clock  4319   0        0.000       0.001               0          
TT      workload  registers, free clock   322    322      0.375       0.425               0          
TT      workload  registers, gated clock  4319   4319     2.306       3.979               0          
======  ========  ======================  =====  =======  ==========  ==================  ===========

Registers clocked in the idle window, by unit (SS activity)

=============  =========  ===============  ====================
Unit           Registers  Clocked in idle  By domain           
=============  =========  ===============  ====================
u_core_reset   2          2                core_clk 2          
u_deskew0      300        22               core_clk 22         
u_deskew1      300        22               core_clk 22         
u_deskew2      300        22               core_clk 22         
u_deskew3      300        22               core_clk 22         
u_deskew_ctrl  10         10               core_clk 10         
u_expand       770        38               core_clk 38         
u_out_ctrl     26         5                core_clk 5          
u_reasm0       469        32               core_clk 32         
u_reasm1       469        32               core_clk 32         
u_reasm2       469        32               core_clk 32         
u_reasm3       469        32               core_clk 32         
u_regs         273        47               core_clk 11, hclk 36
u_stats        484        4                core_clk 4          
=============  =========  ===============  ====================

Clock-tree cells by what they drive, mW

======  ======================  ========  ========================  =====  =====  =========  ===============================
Corner  Part                    Domain    Drives                    Cells  Idle   Full load  Most used                      
======  ======================  ========  ========================  =====  =====  =========  ===============================
SS      clock tree above gates  core_clk  SRAM clock pins           32     0.492  0.492      BUFx10 32                      
SS      clock tree above gates  core_clk  clock gates               7      0.072  0.072      BUFx12f 6, BUFx3 1             
SS      clock tree above gates  core_clk  clock gates + tree cells  11     0.173  0.173      BUFx12f 6, BUFx16f 4, BUFx10 1 
SS      clock tree above gates  core_clk  partition clock pins      2      0.014  0.014      BUFx6f 1, BUFx4f 1             
SS      clock tree above gates  core_clk  registers                 31     0.149  0.149      BUFx4 16, BUFx3 10, BUFx2 4    
SS      clock tree above gates  core_clk  tree cells                28     0.239  0.239      BUFx12f 9, BUFx6f 7, BUFx16f 2 
SS      clock tree above gates  hclk      clock gates               3      0.008  0.008      BUFx12f 1, BUFx4f 1, BUFx8 1   
SS      clock tree above gates  hclk      registers                 6      0.009  0.009      BUFx4 5, BUFx2 1               
SS      clock tree above gates  hclk      tree cells                5      0.010  0.010      BUFx4 3, BUFx2 1, BUFx16f 1    
SS      clock tree above gates  lclk0     partition clock pins      1      0.003  0.003      BUFx4 1                        
SS      clock tree above gates  lclk1     partition clock pins      1      0.003  0.003      BUFx4 1                        
SS      clock tree above gates  lclk2     partition clock pins      1      0.003  0.003      BUFx4 1                        
SS      clock tree above gates  lclk3     partition clock pins      1      0.003  0.003      BUFx4 1                        
SS      clock tree below gates  core_clk  registers                 156    0.056  0.746      BUFx6f 69, BUFx12f 59, BUFx2 20
SS      clock tree below gates  core_clk  tree cells                29     0.007  0.100      BUFx5 16, BUFx6f 6, BUFx3 3    
SS      clock tree below gates  hclk      registers                 10     0.003  0.003      BUFx10 5, BUFx4f 3, BUFx3 1    
SS      clock tree below gates  hclk      tree cells                2      0.000  0.000      BUFx5 2                        
TT      clock tree above gates  core_clk  SRAM clock pins           32     0.571  0.571      BUFx10 32                      
TT      clock tree above gates  core_clk  clock gates               7      0.082  0.082      BUFx12f 6, BUFx3 1             
TT      clock tree above gates  core_clk  clock gates + tree cells  11     0.199  0.199      BUFx12f 6, BUFx16f 4, BUFx10 1 
TT      clock tree above gates  core_clk  partition clock pins      2      0.016  0.016      BUFx6f 1, BUFx4f 1             
TT      clock tree above gates  core_clk  registers                 31     0.174  0.174      BUFx4 16, BUFx3 10, BUFx2 4    
TT      clock tree above gates  core_clk  tree cells                28     0.268  0.268      BUFx12f 9, BUFx6f 7, BUFx16f 2 
TT      clock tree above gates  hclk      clock gates               3      0.008  0.008      BUFx12f 1, BUFx4f 1, BUFx8 1   
TT      clock tree above gates  hclk      registers                 6      0.010  0.010      BUFx4 5, BUFx2 1               
TT      clock tree above gates  hclk      tree cells                5      0.010  0.010      BUFx4 3, BUFx2 1, BUFx16f 1    
TT      clock tree above gates  lclk0     partition clock pins      1      0.003  0.003      BUFx4 1                        
TT      clock tree above gates  lclk1     partition clock pins      1      0.003  0.003      BUFx4 1                        
TT      clock tree above gates  lclk2     partition clock pins      1      0.003  0.003      BUFx4 1                        
TT      clock tree above gates  lclk3     partition clock pins      1      0.003  0.003      BUFx4 1                        
TT      clock tree below gates  core_clk  registers                 156    0.008  0.857      BUFx6f 69, BUFx12f 59, BUFx2 20
TT      clock tree below gates  core_clk  tree cells                29     0.001  0.115      BUFx5 16, BUFx6f 6, BUFx3 3    
TT      clock tree below gates  hclk      registers                 10     0.000  0.001      BUFx10 5, BUFx4f 3, BUFx3 1    
TT      clock tree below gates  hclk      tree cells                2      0.000  0.000      BUFx5 2                        
======  ======================  ========  ========================  =====  =====  =========  ===============================

Clock sinks by kind

========  ===========================  =====
Domain    Sink                         Count
========  ===========================  =====
core_clk  fakeregfile_128x64 pin rclk  16   
core_clk  fakeregfile_128x64 pin wclk  16   
core_clk  free register                286  
core_clk  fxr_lane pin core_clk        4    
core_clk  gated register               4193 
hclk      free register                36   
hclk      gated register               126  
lclk0     fxr_lane pin lclk            1    
lclk1     fxr_lane pin lclk            1    
lclk2     fxr_lane pin lclk            1    
lclk3     fxr_lane pin lclk            1    
========  ===========================  =====

======================================================================
Level lane: one partition (x4 in the totals)
======================================================================

Power by part and clock domain, SS, mW

================================  ========  =====  =====  =========
Part                              Domain    Cells  Idle   Full load
================================  ========  =====  =====  =========
clock tree above gates            core_clk  19     0.192  0.192    
clock tree above gates            lclk      9      0.062  0.062    
clock tree below gates            core_clk  32     0.020  0.524    
clock tree below gates            lclk      78     0.029  0.109    
clock gates                       core_clk  2      0.001  0.004    
clock gates                       lclk      13     0.003  0.006    
registers, free clock             core_clk  245    0.238  0.305    
registers, free clock             lclk      25     0.016  0.020    
registers, gated clock            core_clk  1254   0.004  1.645    
registers, gated clock            lclk      1920   0.006  0.411    
lane capture registers            lclk      161    0.001  0.261    
lane input paths and delay units  lclk      1450   0.001  0.133    
data logic                        core_clk  6547   0.014  0.958    
data logic                        lclk      1262   0.002  0.343    
data logic                        none      5      0.000  0.000    
total                                       13022  0.590  4.973    
================================  ========  =====  =====  =========

Power by part and clock domain, TT, mW

================================  ========  =====  =====  =========
Part                              Domain    Cells  Idle   Full load
================================  ========  =====  =====  =========
clock tree above gates            core_clk  19     0.215  0.215    
clock tree above gates            lclk      9      0.067  0.067    
clock tree below gates            core_clk  32     0.003  0.613    
clock tree below gates            lclk      78     0.004  0.102    
clock gates                       core_clk  2      0.001  0.006    
clock gates                       lclk      13     0.003  0.008    
registers, free clock             core_clk  245    0.301  0.385    
registers, free clock             lclk      25     0.020  0.026    
registers, gated clock            core_clk  1254   0.000  2.081    
registers, gated clock            lclk      1920   0.001  0.506    
lane capture registers            lclk      161    0.001  0.327    
lane input paths and delay units  lclk      1450   0.000  0.170    
data logic                        core_clk  6547   0.004  1.199    
data logic                        lclk      1262   0.000  0.425    
data logic                        none      5      0.000  0.000    
total                                       13022  0.620  6.130    
================================  ========  =====  =====  =========

Leakage by threshold voltage, mW

======  =======  =====  ======  =========  ==========  ============
Corner  Flavour  Cells  Idle    Full load  Tree cells  Tree leakage
======  =======  =====  ======  =========  ==========  ============
SS      RVT      12839  0.0258  0.0241     1           0.0000      
SS      LVT      43     0.0006  0.0005     0           0.0000      
SS      SLVT     140    0.0544  0.0400     137         0.0540      
TT      RVT      12839  0.0020  0.0018     1           0.0000      
TT      LVT      43     0.0001  0.0001     0           0.0000      
TT      SLVT     140    0.0079  0.0060     137         0.0078      
======  =======  =====  ======  =========  ==========  ============

Register clock pins, mW (clock-pin power estimated from idle energy per edge)

======  ========  ======================  =====  =======  ==========  ==================  ===========
Corner  Run       Registers               Count  Clocked  Clock pins  All register power  No estimate
======  ========  ======================  =====  =======  ==========  ==================  ===========
SS      idle      registers, free clock   270    270      0.252       0.255               0          
SS      idle      registers, gated clock  3174   0        0.000       0.010               0          
SS      idle      lane capture registers  161    1        0.001       0.001               0          
SS      workload  registers, free clock   270    270      0.252       0.325               0          
SS      workload  registers, gated clock  3174   3174     1.221       2.056               0          
SS      workload  lane capture registers  161    161      0.100       0.261               0          
TT      idle      registers, free clock   270    270      0.319       0.322               0          
TT      idle      registers, gated clock  3174   0        0.000       0.001               0          
TT      idle      lane capture registers  161    1        0.001       0.001               0          
TT      workload  registers, free clock   270    270      0.319       0.411               0          
TT      workload  registers, gated clock  3174   3174     1.547       2.588               0          
TT      workload  lane capture registers  161    161      0.127       0.327               0          
======  ========  ======================  =====  =======  ==========  ==================  ===========

Registers clocked in the idle window, by unit (SS activity)

=================  =========  ===============  ====================
Unit               Registers  Clocked in idle  By domain           
=================  =========  ===============  ====================
u_align            347        8                core_clk 8          
u_capture          161        1                lclk 1              
u_fifo             223        63               core_clk 40, lclk 23
u_fifo.g_entry[*]  1920       0                -                   
u_hunt             535        4                core_clk 4          
u_lock             50         50               core_clk 50         
u_pack             363        139              core_clk 139        
u_reset            6          6                core_clk 4, lclk 2  
=================  =========  ===============  ====================

Clock-tree cells by what they drive, mW

======  ======================  ========  ========================  =====  =====  =========  ======================
Corner  Part                    Domain    Drives                    Cells  Idle   Full load  Most used             
======  ======================  ========  ========================  =====  =====  =========  ======================
SS      clock tree above gates  core_clk  clock gates               1      0.008  0.008      BUFx8 1               
SS      clock tree above gates  core_clk  clock gates + tree cells  1      0.011  0.011      BUFx24 1              
SS      clock tree above gates  core_clk  registers                 13     0.134  0.134      BUFx8 12, BUFx24 1    
SS      clock tree above gates  core_clk  tree cells                4      0.039  0.039      BUFx8 3, BUFx16f 1    
SS      clock tree above gates  lclk      clock gates + tree cells  1      0.020  0.020      BUFx24 1              
SS      clock tree above gates  lclk      registers                 4      0.023  0.023      BUFx8 3, BUFx16f 1    
SS      clock tree above gates  lclk      tree cells                4      0.019  0.019      BUFx8 3, BUFx12f 1    
SS      clock tree below gates  core_clk  registers                 26     0.016  0.451      BUFx12f 14, BUFx16f 12
SS      clock tree below gates  core_clk  tree cells                6      0.003  0.073      BUFx12f 6             
SS      clock tree below gates  lclk      registers                 65     0.022  0.090      BUFx8 65              
SS      clock tree below gates  lclk      tree cells                13     0.007  0.018      BUFx12f 13            
TT      clock tree above gates  core_clk  clock gates               1      0.009  0.009      BUFx8 1               
TT      clock tree above gates  core_clk  clock gates + tree cells  1      0.014  0.014      BUFx24 1              
TT      clock tree above gates  core_clk  registers                 13     0.149  0.149      BUFx8 12, BUFx24 1    
TT      clock tree above gates  core_clk  tree cells                4      0.043  0.043      BUFx8 3, BUFx16f 1    
TT      clock tree above gates  lclk      clock gates + tree cells  1      0.022  0.022      BUFx24 1              
TT      clock tree above gates  lclk      registers                 4      0.025  0.025      BUFx8 3, BUFx16f 1    
TT      clock tree above gates  lclk      tree cells                4      0.020  0.020      BUFx8 3, BUFx12f 1    
TT      clock tree below gates  core_clk  registers                 26     0.002  0.528      BUFx12f 14, BUFx16f 12
TT      clock tree below gates  core_clk  tree cells                6      0.000  0.085      BUFx12f 6             
TT      clock tree below gates  lclk      registers                 65     0.003  0.087      BUFx8 65              
TT      clock tree below gates  lclk      tree cells                13     0.001  0.015      BUFx12f 13            
======  ======================  ========  ========================  =====  =====  =========  ======================

Clock sinks by kind

========  ==============  =====
Domain    Sink            Count
========  ==============  =====
core_clk  free register   245  
core_clk  gated register  1254 
lclk      free register   26   
lclk      gated register  2080 
========  ==============  =====

Standard-cell totals, mW (top plus partition times copies)

======  =====  =========  =====
Corner  Idle   Full load  Ratio
======  =====  =========  =====
SS      3.980  28.409     14.0%
TT      4.245  34.979     12.1%
======  =====  =========  =====

