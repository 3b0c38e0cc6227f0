=====================================
gokarna-hsi Interface
=====================================

1 Ports
-------

The image has the following ports. Differential pairs are named by their
positive pin, and the complement pin follows it. Pins, banks and I/O
standards are given in the pin and bank plan of the specification
(section 12).

=============  =====  =========  ===========================  ====================================
Port           Width  Direction  Standard                     Function
=============  =====  =========  ===========================  ====================================
osc_clk        1      in         LVCMOS33                     25 MHz oscillator
reset_n        1      in         LVCMOS33, pull-up            power-on reset, active low,
                                                              asynchronous, low for at least
                                                              80 ns
pps            1      in         LVCMOS33, pull-down          pulse per second, rising edge
spi_sck        1      in         LVCMOS33                     SPI clock, up to 10 MHz
spi_cs_n       1      in         LVCMOS33, pull-up            SPI chip select, active low
spi_mosi       1      in         LVCMOS33                     SPI data in
spi_miso       1      out        LVCMOS33, 8 mA               SPI data out
irq            1      out        LVCMOS33, 8 mA               high while any FAULT bit is set
status_led     4      out        LVCMOS33, 8 mA               [0] PLL locked, [1] sensor clock
                                                              active, [2] a FAULT bit is set,
                                                              [3] heartbeat
sen_clk        1      in         LVDS, 100-ohm termination    forwarded sensor clock, 200 MHz
sen_sync       1      in         LVDS, 100-ohm termination    line sync, 400 Mb/s
sen_data       8      in         LVDS, 100-ohm termination    tap data, 400 Mb/s each
dl_clk         1      out        LVDS                         forwarded downlink clock, 200 MHz
dl_frame       1      out        LVDS                         packet frame, 400 Mb/s
dl_data        8      out        LVDS                         downlink byte lanes, 400 Mb/s each
=============  =====  =========  ===========================  ====================================

The LVDS pairs are in banks 3 and 6 at a VCCIO of 2.5 V, and the LVCMOS33
pins in banks 0 and 1 at 3.3 V. PLL locked and sensor clock active are the
values of STATUS bits 0 and 1, and the heartbeat is bit 24 of the time stamp,
which toggles every 0.67 s.

2 Sensor Input
--------------

The sensor input is an assumed interface and follows section 4 of the
specification. A tap's line is written into its lane only when all of the
following hold at its start-of-line word:

- the rx domain is out of reset and the tap is locked to the training word;
- a delay setting has been applied to the tap since the last rx reset;
- both sides of the lane's input FIFO run, and the FIFO has room.

A line that arrives otherwise is not written. A line that the FIFO refuses
is cut where it refused a word, and the next header word of the tap carries
the abnormal-end bit, as for a short or long line. After each reset of either side of the input FIFO, data is dropped up to
the next start-of-line word. The frame counter counts every rising edge of
the line sync, whether or not a tap accepts the line. The first line sync
after power-on is frame 0, and the first line sync after an rx reset takes
the next multiple of SEG_LINES, so frame and segment numbers never repeat
(a reset during frame 5 with SEG_LINES of 4 makes the next line frame 8).

A lane starts a segment only at a line whose frame number is a multiple of
SEG_LINES. Its input up to that line is discarded after power-on, after any
reset and after a fault.

3 Downlink Output
-----------------

The downlink is an assumed interface and follows section 6 of the
specification. The observable rules are below.

==============================  ============================================================
Item                            Rule
==============================  ============================================================
After a tx reset                training byte 0xF0 with frame low for 1,024 bit periods,
                                then idle bytes 0x00
Between packets                 0x00 with frame low, at least eight bytes
Packet                          frame high from the marker to the last CRC byte, first byte
                                on a rising edge of dl_clk
Order within a tap              data packets in sequence order from 0, then the trailer
Order between taps              free. Packets of different taps interleave in packet units,
                                so a receiver sorts by the tap field
Damaged packet                  sent at its full length with a complemented CRC
Trailer of a damaged segment    status bit 0 and cause bit 7. A damaged trailer is sent
                                again, and the receiver keeps the last trailer with a good CRC
Core reset during a packet      the packet ends at its full length with zero bytes and a
                                complemented CRC, then idle bytes follow
Segment open at RESET_CMD[0]    no trailer (specification, section 14)
Segment open at a PLL loss of   one closing trailer after relock, before any later segment of
lock                            the tap, with status bits 0 and 2, cause bit 5, size
                                0xFFFFFFFF, time stamp, lines and samples zero, and the data
                                packets taken before the loss as its sequence number and
                                packet count
==============================  ============================================================

Each closing trailer after a loss of lock sets FAULT bit 5 and counts as a
segment in LANE_STATUS. A loss of lock while a tap has no open segment
sends no trailer for that tap and sets no FAULT bit. A data packet that the
tx reset cut leaves a gap in the sequence numbers before the closing
trailer.

4 Host Port
-----------

4.1 Frames
~~~~~~~~~~

The SPI frame, the status byte and the registers are given in section 7 of
the specification. The host must hold SCK low when CS_n falls and give the
first rising edge of SCK at least 50 ns after it. CS_n stays high for at
least 100 ns between frames. A frame must carry at least
24 rising edges for a read and 56 for a write, or it has no effect. MISO is
low while CS_n is high and during bytes 0 to 2 of a read, carries the status
byte from the falling edge after rising edge 24 and the read data from the
falling edge after rising edge 32. The following table gives the outcome of
each kind of frame.

=========================================  ================================================
Frame                                      Outcome
=========================================  ================================================
Write, core out of reset                   executed within 8 core cycles of rising edge 56
Write, core in reset when it arrives       dropped, and the status byte of the next read shows
                                           bit 6 until another write is issued
Read, core out of reset                    data of the register at rising edge 24
Read, core in reset                        status bit 7 set, data zero
Read, answer later than rising edge 32     data zero (the tag was not echoed in time)
Command byte other than 0x02 or 0x03       no effect
Frame cut before rising edge 24 (read)     no effect
or 56 (write)
=========================================  ================================================

4.2 Values Seen by the Host
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back rules of each register are given in section 7.4 of the
specification. Reads return the staging copies of CAMERA_MODE, SIZE_LIMIT
and BAND_LIMIT, not the values in use, which are not readable. STATUS and the
status byte are copies of the supervisor's levels taken through a two-flop
synchronizer in the reading clock.

4.3 Effect Times
~~~~~~~~~~~~~~~~

Every register write is executed in the core within 8 core cycles of rising
edge 56 of its frame. The times at which its effect is seen outside are below.

=====================  =============================================================
Register               Effect seen outside
=====================  =============================================================
CAMERA_MODE,           from the first segment whose request reaches the register file
SIZE_LIMIT             after the write, in the trailer mode byte, the coding and the
                       truncation point of every tap
BAND_COMMIT            the staging table as it stands when the copy runs, at the first
                       segment requested after the commit write, in the error limits
                       of the header and the coding of every tap
RESET_CMD              domain reset asserted within a few oscillator cycles, core
                       16 oscillator cycles, tx 48 oscillator cycles then 1,024
                       training bytes, rx until the sensor clock has run 100 us
FAULT                  cleared bits read zero in the next read unless a cause set
                       them again
LANE_DELAY i           applied after tap i's next normal line end, at once while the
                       tap is not locked, and at once in blanking when no setting was
                       applied since the rx reset or the line sync is absent. The
                       header word after it carries bit 27 and the open segment's
                       trailer the settings status bit. A change applied while no
                       segment is open marks no segment, and bit 27 of a segment's
                       first header word is not read
=====================  =============================================================

Because the first request of a segment comes after the line sync that starts
it, a write of CAMERA_MODE, SIZE_LIMIT or BAND_COMMIT whose frame ends before
that line sync rises applies to that segment. A lane requests the segment
once it has reached the line's header word, which in normal operation takes
less than one line period, so a write that ends later than one line period
after the line sync applies to the next segment. The outcome of a write in between is free.

5 Concurrent Requests
---------------------

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

===========================================  =========================================================
Requests                                     Outcome
===========================================  =========================================================
Band-table scrub write-back against a        The functional write wins. Any write on the host port of
functional write                             the table between the scrub read and its write-back
                                             cancels the write-back. A write-back is never made to the
                                             word that the broadcast reads in the same cycle.
Input FIFO head write-back against an rx     No conflict. The head word lies in the occupied window,
write                                        which the write side cannot reach, and the write-back is
                                             made before the word is offered.
Host accesses of the band table against      Order of priority on the host port: power-on clear, host
each other                                   write, host read, held write, commit copy, scrub
                                             write-back. A preempted copy write restarts the copy
                                             from its band.
Host write of CAMERA_MODE or SIZE_LIMIT      The write lands in the staging copy. The active copy
against a segment start                      changes only at the first segment request with a new frame
                                             number. A write executed in the same cycle as that step
                                             applies to the following segment.
BAND_COMMIT against a segment start          A commit pending at the first request of a new segment is
                                             applied to that segment for every lane. A commit written in
                                             the same cycle or later applies to the following segment.
BAND_LIMIT write after BAND_COMMIT, before   The write lands in the staging table and is carried by the
the copy                                     pending commit.
BAND_LIMIT write during a commit copy        The write is held and written to the staging table after
                                             the copy, so it is carried by the next commit only. A read
                                             of that band meanwhile returns the held value.
Segment requests of several lanes            The register file samples one lane per core cycle in turn
                                             and grants with a one-cycle ``seg_grant`` pulse, so lanes
                                             are served one per cycle. The first request with a new
                                             frame number is not granted in its own step. No lane is
                                             granted during a commit copy of NBANDS + 3 core cycles. A
                                             lane not granted is sampled again 8 cycles later.
Lanes reading the band table at once         The active table is broadcast to every lane, so there is no
                                             contention.
Lanes closing segments in the same cycle     Each lane's descriptor is queued independently. The
                                             packetizer serves the lanes round robin, one lane per
                                             cycle, and stays on a lane for a whole packet, so the order
                                             of trailers between taps is free.
Lane cause against a FAULT clearing write    The cause sets its bit, and the set wins.
LANE_DELAY writes faster than they are       The core sends a new value only after the previous one was
applied                                      acknowledged. Values in between may be skipped, and the
                                             last value written is always applied.
LANE_DELAY write during an rx reset          The value is sent again after the reset, with every other
                                             lane's, and the tap accepts no line until it is applied.
Reset of a domain against a transfer into    The port accepts no transfer while the logic behind it is
it                                           in reset. The input FIFO refuses rx writes and drops data
                                             up to the next header word. SPI commands are dropped and
                                             reported. The packet FIFO's tx side starts no packet.
Access in the first cycle after a reset      Input FIFO: the first word accepted is the next header word
ends                                         once both sides run. SPI: a command whose toggle reaches
                                             the core during the reset or in the first core cycle after
                                             it is dropped and reported (status bit 6 for a write, zero
                                             data for a read). From the second cycle on it is executed.
                                             Packet FIFO: the first packet after a tx reset starts with
                                             its header word, after the training.
Core reset command against commands that     The reset acts exactly once. Commands whose toggle reaches
follow it                                    the core while it is in reset are dropped and reported.
===========================================  =========================================================
