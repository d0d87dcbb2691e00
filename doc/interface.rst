==========================================
srs_recon: ports, registers and protocols
==========================================

1. Ports
========

The block has the ports in the following table. Streams follow AXI4-Stream
and the register port follows AHB-Lite. Every port except the AHB-Lite
address-phase inputs is registered next to its pin.

=========================  ====  =======  ======  ==============================================
Port                       Dir   Width    Clock   Meaning
=========================  ====  =======  ======  ==============================================
clk                        in    1                core clock, 900 MHz
rst_n                      in    1                core reset, asynchronous, active low
hclk                       in    1                fabric clock, 400 MHz
hresetn                    in    1                fabric reset, asynchronous, active low
s_axis_est_tdata           in    256      clk     one RB for eight antennas
s_axis_est_tuser           in    16       clk     bits 3:0 user, bits 5:4 hop (beat 0 only)
s_axis_est_tlast           in    1        clk     last beat of the packet
s_axis_est_tvalid          in    1        clk     beat valid
s_axis_est_tready          out   1        clk     beat accepted
csi_req_user               in    4        clk     user of the request
csi_req_valid              in    1        clk     request valid
csi_req_ready              out   1        clk     request accepted
m_axis_csi_tdata           out   256      clk     weighted points of eight antennas
m_axis_csi_tuser           out   16       clk     see section 2.2
m_axis_csi_tlast           out   1        clk     beat 255 of the response
m_axis_csi_tvalid          out   1        clk     beat valid
m_axis_csi_tready          in    1        clk     beat accepted
ahb_hsel                   in    1        hclk    slave select
ahb_haddr                  in    12       hclk    byte address
ahb_htrans                 in    2        hclk    transfer type
ahb_hwrite                 in    1        hclk    write
ahb_hsize                  in    3        hclk    transfer size (word accesses only)
ahb_hwdata                 in    32       hclk    write data
ahb_hready                 in    1        hclk    previous transfer complete on the bus
ahb_hreadyout              out   1        hclk    this slave's data phase complete
ahb_hresp                  out   1        hclk    response, always OKAY (0)
ahb_hrdata                 out   32       hclk    read data
ahb_irq                    out   1        hclk    interrupt, active high level
scan_en                    in    1                scan shift enable
scan_mode                  in    1                scan test mode
scan_in                    in    88               scan chain inputs
scan_out                   out   88               scan chain outputs
=========================  ====  =======  ======  ==============================================

In functional operation scan_en and scan_mode are 0, scan_in is held at a
static level and scan_out carries no defined value. The constraints take
scan_in at 0 in that mode. In test, the tester changes scan_en at least
10 ns before the next rising edge of clk and holds it for 10 ns after it, as
at the 100 MHz shift clock.

2. Streams
==========

2.1 Estimate stream
-------------------

A packet is one hop: 256 beats, where beat 4r + l holds RB r for antennas 8l
to 8l+7, antenna a of the beat in bits 32a+31:32a with I in the low half. The
block counts beats from zero and restarts at each beat with tlast. A packet
is processed only when tlast is on beat 255. Any other packet is discarded
through its tlast, starts no pass and increments DROP_COUNT.

The port is a two-entry buffer with a registered tready. Once both hop
buffer halves are in use, the first beat of the next packet waits in that
buffer, and tready falls when the buffer is full, so up to two beats more
are accepted. They wait there in order until a half is free, and a packet
that ends among them is counted when it is framed. tready is also low while
the core logic is in reset. Otherwise the block accepts one beat per cycle.

2.2 CSI request and response
----------------------------

A request is one handshake on csi_req. The block accepts one request at a
time. csi_req_ready falls in the cycle after a request is accepted and rises
in the cycle after the handshake of its response's last beat. It is also
low while the core logic is in reset, and high at every other time. A
request made while the core waits for its first settings image after rst_n
is accepted and answered once the image has arrived.

A response is 256 beats. Beat 4q + l carries point q (q = 16h + p, hop h and
grid point p) of antennas 8l to 8l+7, antenna a of the beat in bits
32a+31:32a with I in the low half as on the input, and tlast is on beat 255.
Each point is
weighted by its hop's age as the specification's section 8 defines, and a
hop that was never written since the core reset gives zero points. The tuser
field is given in the following table.

=======  ==================================================
Bits     Content
=======  ==================================================
3:0      user
5:4      hop h
9:6      grid point p
11:10    lane l
12       the hop is valid
15:13    zero
=======  ==================================================

The response keeps its content under any pattern of m_axis_csi_tready.

3. Registers
============

Registers are 32 bits wide at word addresses. Only word accesses are
supported: ahb_hsize is not decoded and every access reads or writes the
whole word. Addresses not in the following table read as zero and ignore
writes. Every access completes with OKAY.

========  ===========  ======  ==========  ===========================================
Offset    Name         Access  Reset       Fields
========  ===========  ======  ==========  ===========================================
0x000     ID           RO      0x53525201  block identifier
0x004     CONTROL      RW      0x00000000  bit 0 pass interrupt enable, bit 1 drop
                                           interrupt enable, bit 2 readout interrupt
                                           enable
0x008     IRQ_STATUS   W1C     0x00000000  bit 0 pass done, bit 1 packet dropped,
                                           bit 2 readout done
0x010     LAG_SHIFT    RW      0x00000014  bits 4:0 lag_shift
0x014     AVG_SHIFT    RW      0x00000002  bits 1:0 avg_shift
0x018     THRESHOLD    RW      0x00000020  bits 7:0 threshold (4 fraction bits)
0x01C     AGE_SLOPE    RW      0x00000004  bits 7:0 age_slope
0x020     PASS_COUNT   RO      0x00000000  bits 15:0 passes completed since core reset
0x024     DROP_COUNT   RO      0x00000000  bits 15:0 packets dropped since core reset
0x028     CSI_COUNT    RO      0x00000000  bits 15:0 readouts completed since core reset
0x02C     CONFIG       RO      0x00000001  bits 1:0 complex MAC units per lane (CMAC_COUNT)
========  ===========  ======  ==========  ===========================================

Unused bits read as zero. The counters wrap at 65,536. They are kept in the
core clock domain and reach the registers by the status crossing. At the
rated clocks a read returns every count whose event (the end of a pass, the
tlast of a dropped packet, the handshake of a response's last beat) came at
least 13 hclk cycles before the end of the read's address phase, including
the wait for a handshake of the crossing that is already under way. After
hresetn the counters read 0, and after rst_n alone they keep their previous
values, until the core's image arrives, within 13 hclk cycles of the reset's
end. CONFIG reads CMAC_COUNT at every read, also while rst_n is low.

An IRQ_STATUS bit is set when the matching counter, as received, changes.
A counter change received in the cycle of a clear sets the bit again.
ahb_irq is high while any IRQ_STATUS bit and its enable are both 1.

4. AHB-Lite transfers
=====================

A transfer starts when ahb_hsel, ahb_htrans[1] and ahb_hready are 1 at a
rising edge of hclk. IDLE and BUSY transfers complete with zero wait states.

=============================================  ==========================================
Case                                           Outcome
=============================================  ==========================================
Read                                           Zero wait states, the register's value
Write                                          Zero wait states. The register takes the
                                               value at the end of the data phase.
Read whose address phase is the data phase     One wait state. The read returns the
of a write                                     register's value after the write.
Back-to-back writes                            Zero wait states each
Transfer whose address phase falls while the   The address phase is captured. The data
register file is still in reset after          phase has wait states until the register
hresetn rises                                  file is out of reset, then completes.
=============================================  ==========================================

5. Settings crossing
====================

The register file holds the settings in the hclk domain. Each change, and
the whole image after either reset, is sent to the core clock domain by a
request and acknowledge handshake. The held data does not change while a
request is outstanding, and is not cleared by hresetn. The core applies a new
image only between passes, so every pass and every solve uses one image
throughout. The status counters return by the same scheme.

6. Resets
=========

rst_n and hresetn are asynchronous and active low. Each goes through its own
synchroniser, which asserts and releases on its own clock. The following
table gives what a reset of one domain alone does.

=====================  ============================================================
Reset                  Effect
=====================  ============================================================
rst_n alone            The core logic, the lanes and the solver restart. All hop
                       valid bits, profile valid bits and counters clear, and the
                       filter table is loaded with the default interpolator. A
                       packet or response in flight is abandoned. The register
                       file keeps its values and sends its image again.
hresetn alone          The register file returns to its reset values, IRQ_STATUS
                       clears, and the default image is sent to the core, which
                       applies it at the next pass boundary. Passes, responses
                       and the estimate store are not disturbed.
=====================  ============================================================

The minimum reset length is 16 clk cycles and 4 hclk cycles for rst_n, and
8 hclk cycles for hresetn. No port accepts a transfer while the logic behind
it is in reset. s_axis_est_tready, csi_req_ready and m_axis_csi_tvalid fall
at the fourth rising edge of clk after rst_n falls. A transfer that
completes at or before that edge is abandoned with its packet or response.
