Track-fit image specification
=============================

.. This file grows section by section. Sections marked DRAFT are agreed
   interfaces that the units are built against.

Link frames
-----------

Every link, input and output, has four data lanes and a forwarded clock.
A lane carries 8b/10b symbols at 600 Mb/s, least significant bit of the
10-bit code (bit ``a``) first, so a lane carries 60 M symbols/s and the
four lanes together carry one 32-bit *symbol time* every 16.7 ns. In a
symbol time, lane 0 carries bits 7..0, lane 1 bits 15..8, lane 2 bits
23..16 and lane 3 bits 31..24.

Control symbols are always sent on all four lanes in the same symbol time.

======  ======  ==========================================================
Name    Code    Use
======  ======  ==========================================================
/I/     K28.5   idle, comma for word alignment and delay training
/A/     K28.3   lane alignment, the deskew reference
/S/     K27.7   start of frame
/T/     K29.7   end of frame
======  ======  ==========================================================

A frame is sent as:

#. at least four symbol times of /I/, then one symbol time of /A/;
#. /S/;
#. one header symbol time: bits 1..0 link number, bits 7..2 zero, bits
   23..8 frame sequence number (increments by one each frame, wraps),
   bits 31..24 word count N (0 to 200);
#. ``ceil(36 N / 32)`` payload symbol times;
#. one CRC symbol time;
#. /T/.

A candidate and an end-of-event word never span two frames, so a frame lost
to a CRC error takes whole candidates with it. Between frames a source sends /I/. The idles and /A/ in front of every
frame are mandatory at any load, because a receiver that has lost lock
retrains on them. A source starts a frame at least every 4 µs (240 symbol
times), an empty one (N = 0) when it has no data or is throttled. A full
frame of 200 words with its preamble takes 5 + 1 + 1 + 225 + 1 + 1 = 234
symbol times (3.90 µs), so it fits in the 4 µs period.

Payload packing. The N words form one bit stream, word 0 first: bit *j*
of word *i* is stream bit 36 *i* + *j*, and stream bit *s* sits in payload
symbol time ``s / 32`` at bit ``s % 32``. The last symbol time is padded
with zeros. Eight words fill exactly nine symbol times.

CRC. The CRC symbol time carries the CRC-32 of IEEE 802.3 (polynomial
0x04C11DB7, reflected, initial value 0xFFFFFFFF, final inversion, the
same value as zlib's ``crc32``) computed over the bytes of the header and
payload symbol times, in time order and lane 0 first. The CRC's bits
7..0 go on lane 0 and bits 31..24 on lane 3.

The throttle line from the image to a source is LVCMOS25, high to stop.
A throttled source finishes the frame in progress, then sends only empty
frames until the line falls. Its reaction time, assumed here to be at most
one frame period (4 µs), is an assumed figure of the input interface.

The output link uses the same frames with link number 0. Its words are
result records and event trailers, and the farm's throttle line stops it
at the next frame boundary.

Words
-----

Word formats, record formats, bus beats and constants are defined once in
``rtl/pkg/trkfit_pkg.sv`` and mirrored in ``model/formats.hpp``.
