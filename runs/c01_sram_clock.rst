c01 to c05: SRAM clock gate and offset
======================================

1. Runs
-------

Each SRAM clock pin is taken off its gate (the ICG in ``sram_bank``) while
the tree is built and put back after it, so that the tree builder does not
balance the SRAMs on a macro tree of their own. The runs differ in the gate's
size and in how far up the register tree the gate's clock pin is moved.

2. Failure of c01
-----------------

With the RTL's ICGx1 the SRAM clock pins came 237 ps after the registers::

    1   25.96  394.23  201.01  484.92 ^ g_bank[3].u_bank_port.u_sram_bank.u_sram_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    490.39 source latency g_bank[3].u_bank_port.u_sram_bank.u_sram/clk ^
    -253.12 target latency g_bank[3].u_bank_port.port_wdata[40]$_DFF_P_/CLK ^
    [INFO RSZ-0032] Inserted 11490 hold buffers.

The ICGx1 drives the 25 fF SRAM pin with a 394 ps edge, and the gate, a sink
of the tree with nothing behind it, was balanced like a register.

3. Fix and figures
------------------

The SRAM gates are sized to ICGx4 (LVT) in the clock tree step, and each gate
is lifted up the tree, buffer level by buffer level, onto the level at which
its SRAM pin arrives nearest 40 ps before the register mean at SS. The hold
buffers of the kit (HB1xp67 to HB4xp67) are freed for hold repair. The
offsets at SS (register mean 282.2 ps in c05) are given in the following
table, with the hold buffers of the clock tree step.

=====  =================================  =====================  =============
Run    Gate and lift                      SRAM offset at SS (ps)  Hold buffers
=====  =================================  =====================  =============
c01    ICGx1, none                        +237 (bank 3)          11490
c02    ICGx4, one level                   +17.7 to +35.7         6477 + 32
c03    ICGx4, two levels                  -12.4 to +14.3         5013 + 33
c04    until 35 ps before the mean        -61.7 to -114.5        1624
c05    level nearest 40 ps before         -0.1 to -57.7          2207 + 3
=====  =================================  =====================  =============

In c05 the offsets at FF are -0.1 to -33.8 ps. Banks 0 and 2 stay at the
mean, because the next level up would put them about 90 ps early, outside
the skew window. The 2,000 hold buffers planned for the SRAM inputs were
about met at the tree; global-route repair added 2,238 more, most of them on
scan shift paths, which the flow times with ``scan_en`` free.

4. Open
-------

The offset is set by whole buffer levels, so it is not the same on every
SRAM. A buffer of its own before each gate, sized for the offset, was not
tried. The per-corner skew including the SRAM pins is judged by sign-off
(f05).
