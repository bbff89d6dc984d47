Miyako-PCL interface specification
==================================

This document gives what is seen at the ports and registers of ``miyako_pcl``, completely enough to verify the block from it. The function behind it is given in the Miyako-PCL specification.

Ports
-----

============================ ===== ===== ========= ====== =====================================================
port                         dir   width clock     side   notes
============================ ===== ===== ========= ====== =====================================================
``core_clk``                 in    1               south  core clock, 8.00 ns (8.70 ns in release 1.3.1)
``axi_clk``                  in    1               south  core clock divided by 2 outside, rising edges aligned
``core_rst_n``               in    1               south  core reset, active low
``axi_rst_n``                in    1               south  AXI reset, active low
``frame_valid``              in    1     core_clk  west   a sample word is presented
``frame_data``               in    32    core_clk  west   sample word, below
``call_valid``               out   1     core_clk  east   a call is presented
``call_data``                out   64    core_clk  east   call word, below
``call_ready``               in    1     core_clk  east   the receiver takes the call
``s_axi_aw*``, ``s_axi_w*``  in    ..    axi_clk   south  AXI4-Lite write address and data (14-bit address)
``s_axi_b*``                 ..    ..    axi_clk   south  write response
``s_axi_ar*``, ``s_axi_r*``  ..    ..    axi_clk   south  read address and data
``scan_in``                  in    8     both      south  scan chain inputs
``scan_out``                 out   8     both      south  scan chain outputs, low outside ``test_mode``
``scan_en``                  in    1               south  scan shift enable, static in each mode
``test_mode``                in    1               south  scan test, static
``bist_mode``                in    1               south  memory BIST, static
``bist_done``                out   1     axi_clk   south  BIST finished
``bist_fail``                out   1     axi_clk   south  BIST found a fault
============================ ===== ===== ========= ====== =====================================================

The AXI4-Lite ports are ``awvalid``, ``awready``, ``awaddr[13:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[13:0]``, ``rvalid``, ``rready``, ``rdata[31:0]`` and ``rresp[1:0]``, each with the prefix ``s_axi_``. There is no ``PROT``. The supplies ``VDD`` and ``VSS`` enter only on the north edge.

Sample word
-----------

======= ==================================================
bits    field
======= ==================================================
11:0    channel 0 value, unsigned
23:12   channel 1 value, unsigned
24      first well of a frame
25      phase (0 first laser, 1 second laser)
31:26   frame sequence number
======= ==================================================

A word is taken on each rising edge of ``core_clk`` with ``frame_valid`` high. Words carry the wells of a frame in order, 0 to 511, with gaps allowed anywhere. The first well of a frame has bit 24 set and no other word does. Within a frame the phase and sequence number stay the same. From one frame to the next the phase alternates and the sequence number grows by one, modulo 64.

Call word
---------

======= =================================================================
bits    field
======= =================================================================
8:0     well
10:9    dye
11      continued: the pulse goes on as a new call from the next step
39:12   start step, modulo 2^28
47:40   width in steps, 1 to 255
63:48   mean amplitude, three fraction bits
======= =================================================================

A step is one phase pair, so the start frame, counted from the start of the caller, is twice the start step. The start step wraps after 2^28 steps (about 40 minutes), and the read assembler extends it from the order of the calls. No simulation reaches the wrap. ``call_data`` is held while ``call_valid`` is high and ``call_ready`` low. A call whose ending sample meets no contention is taken 11 cycles after the edge that registered that sample. The queue holds 16 calls behind the output register, and a call that finds both full is dropped and counted in ``DROPS``. When the receiver takes a call, the oldest call in the queue enters the output register at the same edge.

Caller operation
----------------

Software writes the memories and registers, then sets ``CTRL.RUN``. The caller waits for a word with the first-well mark and phase 0, takes it as the start of step 0, and from then on takes every word. A start word registered at or after the second ``core_clk`` edge after the write that sets ``RUN`` takes effect begins the run. ``STATUS.RUNNING`` is set from the write that sets ``RUN`` until the caller has stopped. The first step after a start (step 0) initializes every active well and makes no calls. Calls come from step 1 on.

A framing error stops the caller at once. The word with the error is not taken, ``RUN`` is cleared, and the matching sticky bit of ``STATUS`` is set. An error in the word registered at edge E clears ``RUN`` and sets its ``STATUS`` bits at edge E + 1. That is the cycle of the error for a write that sets ``RUN``. Each word is checked against the well that the caller expects next, and every check that fails sets its own bit, so the first word of a frame that comes early sets all three. The errors are:

========================= ===================================================================================
error                     taken as an error when
========================= ===================================================================================
``MARK_ERROR``            the first-well mark is set on a word that is not well 0, or clear on well 0
``PHASE_ERROR``           well 0 does not carry the other phase than the last frame, or a later well changes it
``SEQUENCE_ERROR``        well 0 does not carry the last frame's number plus one, or a later well changes it
========================= ===================================================================================

When ``RUN`` is cleared, by software or by an error, no further word is taken, and ``RUNNING`` falls once the wells in flight have left the pipeline, at most 12 cycles later, whether or not the stream goes on. When a write clears ``RUN`` at edge X, the word registered at X is still taken, and no later one. Pulses still open make no call. A new start waits until the previous run has stopped, and initializes every well again. The caller takes a start word from the twelfth ``core_clk`` edge after the edge that took the stopped run's last word.

Register map
------------

Registers are 32 bits wide at 14-bit byte addresses. Bits outside the listed fields read 0 and ignore writes. Byte strobes are honoured on register writes. Writes to read-only registers are ignored and answered with OKAY. An address that is not listed, or whose two low bits are not zero, is answered with SLVERR, and a read then returns 0.

======= ================= ====== ============ ====================================================================
offset  name              access reset        fields
======= ================= ====== ============ ====================================================================
0x000   ``ID``            RO     0x50434C1K   block identifier, ``K`` in bits 3:0 is ``STATES_PER_DYE``
0x004   ``CTRL``          RW     0            0 ``RUN``, 1 ``BIST_INVERT``, 2 ``BIST_START`` (writes 1, reads 0)
0x008   ``STATUS``        RO/W1C 0            0 ``RUNNING``, 1 ``MARK_ERROR``, 2 ``PHASE_ERROR``, 3 ``SEQUENCE_ERROR``,
                                              4 ``BIST_DONE``, 5 ``BIST_FAIL``, 6 ``DROPPED`` (from release 2.2, in the RTL from 2.3);
                                              bits 1 to 3 and 6 clear on writing 1
0x00C   ``BASE_SHIFT``    RW     6            3:0 baseline tracking shift
0x010   ``PEN_ENTER0``    RW     64           11:0 penalty to enter dye 0, and so on for 0x014, 0x018, 0x01C
0x020   ``PEN_ADVANCE``   RW     16           11:0
0x024   ``PEN_STAY``      RW     0            11:0
0x028   ``PEN_LEAVE``     RW     64           11:0
0x02C   ``PEN_SWITCH``    RW     128          11:0
0x030   ``EMIT_BIAS``     RW     0x10101010   bias of dye ``d`` in bits 8d+7:8d
0x040   ``WELL_FRAMES``   RO     0            words taken since the last start
0x044   ``CALLS``         RO     0            calls made since the last start, dropped ones included
0x048   ``DROPS``         RO     0            calls dropped since the last start
0x04C   ``STEP``          RO     0            27:0 step of the last word taken, left unchanged by a start write,
                                              0 from the start word on
0x050   ``BIST_FAILS``    RO     0            one fail bit per macro, in the order below
0x054   ``QUEUE_PEAK``    RO     0            4:0 most calls held at once since the last start (release 1.1)
0x100   ``ACTIVE0``       RW     0            wells 31:0, one bit each, and so on up to ``ACTIVE15`` at 0x13C
======= ================= ====== ============ ====================================================================

The counters wrap at 2^32 and are cleared by the write that takes ``RUN`` from 0 to 1. ``RUNNING`` reads as ``RUN`` or a run still draining. A hardware set of a sticky ``STATUS`` bit wins over a software clear in the same cycle, and a framing error in the cycle of a write that sets ``RUN`` leaves ``RUN`` clear.

The configuration registers can be written while the caller runs. A word registered at edge k uses ``BASE_SHIFT`` as it stands after edge k + 2, and the penalties and ``EMIT_BIAS`` as they stand after edge k + 6, each value whole.

``QUEUE_PEAK`` was added in release 1.1. In release 1.0 the offset 0x054 is not listed, so it is answered with SLVERR and a read returns 0. From release 1.1 it is answered with OKAY. The register holds the largest occupancy seen since the last start, from 0 to 17, and bits 31:5 read 0. The occupancy of a cycle is the number of calls in the queue plus ``call_valid``, both as registered, so it counts the output register and the queue together. The peak is cleared by core reset and by the write that takes ``RUN`` from 0 to 1, as the counters are, and from the next cycle it follows the occupancy, including calls left from an earlier run. A peak of 17 means that the queue was full, not that a call was lost. Only ``DROPS`` tells that, because the queue can fill and drain without a drop, and because calls of an earlier run that still wait after a start can keep the queue full while ``DROPS`` has been cleared.

``DROPPED`` exists from release 2.2, where it was made in the metal layers of release 2.1, and it is in the RTL from release 2.3, whose function equals release 2.2's. Bit 6 of ``STATUS`` reads 0 in every earlier release. It is set by each call that is dropped, the same event that counts in ``DROPS``, at the ``core_clk`` edge after the drop. It stays set until software writes 1 to bit 6 of ``STATUS`` with byte strobe 0, or until core reset. The write that takes ``RUN`` from 0 to 1 clears ``DROPS`` but leaves ``DROPPED``, so a drop shortly before a restart is still seen after it, and a drop in the cycle in which that write takes effect is not counted in ``DROPS`` but does set ``DROPPED``. ``DROPPED`` never clears ``RUN`` and never stops the caller. No register tells releases 2.1, 2.2 and 2.3 apart (``ID`` is the same in all three), so software must learn the release from the chip's own revision before it relies on ``DROPPED``.

The bits of ``BIST_FAILS`` are, from bit 0: base0, base1, sig0, sig1, psum, norm, run, then the metric macros from metric0 up.

Memory windows
--------------

=============== ========== ============================================================
offsets         memory     layout
=============== ========== ============================================================
0x1000-0x17FC   gains      word ``w`` at 0x1000 + 4w
0x2000-0x2FFC   signature  phase 0, word ``w``: bits 31:0 at 0x2000 + 8w, bits 63:32 at + 4
0x3000-0x3FFC   signature  phase 1, the same at 0x3000
=============== ========== ============================================================

A write to the low half of a signature word is held in one register of the access engine, shared by both signature windows, and answered without touching a macro. A later write to a high half writes the whole word, joining its own data with the held half, and leaves the held half in place. The held half is cleared by core reset and kept through an AXI reset. Reads never return the held half. A read of either half reads the word from the macro. A window write must have all four byte strobes set, else it ends with SLVERR and changes nothing. A window access waits for a cycle in which the pipeline does not use that macro, at most 512 ``core_clk`` cycles. A new value is used from the well's next read after the write response.

Transfers
---------

The slave serves one transfer at a time. It takes a write when both the address and the data are valid, and raises ``awready`` and ``wready`` together for one cycle. A transfer is taken only at an ``axi_clk`` rising edge at which its valid and ready are both high. Where a valid falls under a raised ready, as the master's do in its reset, nothing is taken and the ready falls at that edge. When a write and a read are both waiting, the write goes first. Each transfer is executed in the core domain and answered with OKAY (``00``) or SLVERR (``10``). A register write takes effect at the second ``core_clk`` rising edge after the ``axi_clk`` edge at which the slave takes it (``awready`` and ``wready`` high), which is the next ``axi_clk`` rising edge. At that edge the write that takes ``RUN`` from 0 to 1 clears the counters and ``QUEUE_PEAK``, and a write of ``BIST_START`` starts the BIST one core cycle later. A register read returns the value as it stands just before the second ``core_clk`` rising edge after the ``axi_clk`` edge at which the slave takes it. A register access is answered within four ``axi_clk`` cycles of its acceptance. These hold while the core is out of reset and no earlier transfer is still executed.

Where requests meet
-------------------

======================================================================== ==========================================================================
case                                                                     outcome
======================================================================== ==========================================================================
window access to a signature or gain macro in use                        the access waits for a free cycle, the pipeline never waits
write to ``ACTIVE*`` while ``RUNNING`` is set                            SLVERR, the map is unchanged
write that sets ``RUN`` or accesses a window while ``bist_mode`` is high SLVERR, nothing changes, not even other bits of the same ``CTRL`` write,
                                                                         and the same until the BIST has stopped after ``bist_mode`` falls
                                                                         (section Memory BIST)
write that sets ``RUN`` while a stopped run drains                       taken, and the caller takes a start word from the twelfth ``core_clk`` edge
                                                                         after the edge that took the stopped run's last word
call made while the output register is held and the queue is full        the call is dropped and counted
software clear and hardware set of a ``STATUS`` bit                      the bit stays set
write and read waiting at once                                           the write goes first
write that sets ``RUN`` while calls of a stopped run still wait          ``QUEUE_PEAK`` is cleared, and the calls still waiting in the output
                                                                         register or the queue are counted into the new peak from the next cycle
clear of ``QUEUE_PEAK`` and a rise of the occupancy in one cycle         the clear wins, and the peak follows the occupancy from the next cycle
clear of the counters and a call made or dropped in one cycle            the clear wins, so that call is not counted, while calls of a draining
                                                                         run made later count in the new run; a call dropped in that cycle sets
                                                                         ``DROPPED`` (from release 2.2, in the RTL from 2.3)
software clear of ``DROPPED`` and a call dropped in one cycle            ``DROPPED`` stays set (from release 2.2, in the RTL from 2.3)
``core_rst_n`` low with calls held                                       the calls are lost and ``QUEUE_PEAK`` is cleared with the queue
======================================================================== ==========================================================================

Resets
------

Each reset pin is asserted asynchronously and must stay low for at least four cycles of its clock while the clock runs. Inside, it takes effect and ends on clock edges.

============================================ ===============================================================================================
case                                         behaviour
============================================ ===============================================================================================
``core_rst_n`` low                           counting the first ``core_clk`` edge to sample ``core_rst_n`` low as edge 0, the core reset takes effect at edge 3, and no transfer is taken at any edge after edge 3 until the core reset has ended inside. Every core register (``QUEUE_PEAK`` and ``DROPPED`` included), the active map and the queue are cleared, calls are lost, ``call_valid`` is low, frame words are ignored. The signature and gain memories keep their contents. The AXI slave accepts no transfer. An answer already presented keeps its value. A transfer that the slave has not answered when it sees the core reset ends with SLVERR. A window write answered so may have reached its word or not, so the word holds either its old or its new value, and no other word changes.
``axi_rst_n`` low                            the AXI slave is cleared, and every ready and valid output is low. ``bist_done`` and ``bist_fail`` are low, and show the BIST result again from the first ``axi_clk`` edge after the reset ends inside (the third edge to sample ``axi_rst_n`` high). The core runs on, and its registers keep their values, ``QUEUE_PEAK``, ``DROPPED`` and the counters included. A transfer taken at the port before ``axi_rst_n`` falls is executed in full without a response, and one not taken is abandoned. Counting the first ``axi_clk`` edge to sample ``axi_rst_n`` low as the first, the AXI reset takes effect at the second, so a transfer taken at the first is executed in the same way and one taken at the second is abandoned.
first transfer after ``axi_rst_n`` rises     presented from the first cycle, taken at the fourth rising edge of ``axi_clk``, counting the first ``axi_clk`` edge to sample ``axi_rst_n`` high as the first, and answered normally, so a read of a core register such as ``QUEUE_PEAK`` returns its current value
first transfer after ``core_rst_n`` rises    presented from the first cycle, taken at the fourth ``axi_clk`` edge after ``core_rst_n`` rises, counting the first edge to sample it high as the first, and answered normally with register reset values (0 for ``QUEUE_PEAK``)
first frame word after ``core_rst_n`` rises  ignored until a start, like any word while stopped
============================================ ===============================================================================================

Memory BIST
-----------

With ``bist_mode`` high, the BIST starts when the core reset ends and on each write of ``CTRL.BIST_START``. ``bist_done`` rises when every port of every macro has been tested, and ``bist_fail`` with it if any read differed from the expected data. Both stay until the next start or reset. They fall by the second ``axi_clk`` edge after ``bist_mode`` falls and are low while it stays low. A start during a run begins it again, and ``BIST_START`` written while ``bist_mode`` is low is ignored. When ``bist_mode`` falls during a run, the sequencer stops and leaves through the quiet cycles of a run's end, with no result. The access commanded at the first ``core_clk`` edge to sample it low is the last, and a fall in the first entry cycle still raises ``BIST_EN`` for the quiet cycles before it falls again. Counting the first ``core_clk`` edge to sample ``bist_mode`` low as edge 0, it is idle from edge 7 at the latest, or earlier where the fall meets the leave or exit cycles. A window access or a write that sets ``RUN`` is answered with SLVERR and changes nothing when the slave takes it more than one ``core_clk`` edge before the sequencer is idle, and is served when taken later. After a fall during the entry or the march, that is from edge 6 on. ``STATUS.BIST_DONE``, ``STATUS.BIST_FAIL`` and ``BIST_FAILS`` hold the sequencer's result, taken when the run ends. They read 0 from a start until the run ends, and read 0 from the first ``core_clk`` edge to sample ``bist_mode`` low for as long as it stays low. ``CTRL.BIST_INVERT`` inverts the expected data, which makes every macro fail. It must stay unchanged from a start until the run ends. A run during which it changes has no defined result. A run takes exactly 10,250 core cycles from the edge at which the core reset ends inside, or at which the ``BIST_START`` write takes effect, to the sequencer's done. ``bist_done`` follows at the next ``axi_clk`` edge, and the port edges are counted out in the Miyako-PCL specification (section Test).

Test mode
---------

In ``test_mode`` the reset synchronizers are bypassed, so each reset pin acts directly. With ``scan_en`` high the chains shift from ``scan_in[i]`` to ``scan_out[i]``. Outside ``test_mode``, ``scan_out`` is low.
