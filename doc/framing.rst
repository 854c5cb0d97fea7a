Filter framing
==============

This page defines the Ethernet framing between a storage node (the host) and
one port of the dictionary predicate filter. You can build the host end from
it alone. Every port is independent, so every rule below is per port.

The host sends a column chunk as a byte stream of pages: one predicate page,
one dictionary page and any number of data pages. The port answers with one
result page per data page and a chunk trailer. A chunk's stream is cut into
frames at any byte boundary, and frames carry a sequence number and the chunk
number so that the port can tell a lost frame from a late one. The port grants
credit for two chunks at a time, one per bitmap buffer.

Frame layout
------------

Every frame is an Ethernet II frame with the IEEE local experimental
EtherType 0x88B5. The payload begins with a 16-byte filter header, followed by
the page bytes and, where the payload would be shorter than 46 bytes, zero
padding. Multi-byte header and page fields are big-endian.

======  =====  ======================  ============================================
Offset  Bytes  Field                   Meaning
======  =====  ======================  ============================================
0       6      destination address     The port's own address on host frames.
6       6      source address          The port learns the host address from the
                                       last start frame it adopted.
12      2      EtherType               0x88B5
14      1      version                 1
15      1      frame type              See the frame type table.
16      1      flags                   Bit 0 chunk start, bit 1 chunk end,
                                       bit 7 synchronized (return frames only).
                                       Other bits are 0.
17      1      epoch                   Chosen by the host in its start frame.
18      2      frame sequence          Per port and direction, +1 every frame.
20      2      chunk number            Per port, consecutive, modulo 65,536.
22      2      credit limit            Return frames: the highest chunk number
                                       that the host may start. Host frames: 0.
24      2      page byte count         Page bytes in this frame, before padding.
                                       At most 1,468 on host frames and 1,484 on
                                       return frames.
26      4      reserved                0
30      n      page bytes
======  =====  ======================  ============================================

The offsets count from the first byte of the destination address. The frame
check sequence follows the padding as usual.

A cut-through result frame (type 0x83) has the same fields up to the page byte
count and no reserved field, so its page bytes begin at offset 26 and the
frame is 4 bytes shorter than a host frame with as many page bytes. Its page
byte count is known when the frame opens and never differs from what the frame
carries.

==========  ==============  ===================================================
Frame type  Direction       Use
==========  ==============  ===================================================
0x01        host to port    Chunk frame, carries page bytes of one chunk.
0x02        host to port    Start frame, proposes an epoch and the first chunk
                            number. No page bytes.
0x03        host to port    Flush frame, names the last chunk number sent. No
                            page bytes, needs no credit.
0x81        port to host    Result frame, carries result bytes of one chunk.
0x82        port to host    Credit frame, carries the credit limit only.
0x83        port to host    Cut-through result frame, carries the result bytes
                            of one host frame's cut-through pages. Its filter
                            header has no reserved field (below).
==========  ==============  ===================================================

A port drops, and counts, every frame with another destination address,
another EtherType, another version, an unknown frame type, a page byte count
that does not fit the frame, or an epoch other than the one it has adopted
(start frames excepted).

Pages
-----

Every page starts with a 12-byte page header.

======  =====  ================  ==============================================
Offset  Bytes  Field             Meaning
======  =====  ================  ==============================================
0       1      page type         0x01 predicate, 0x02 dictionary, 0x03 data
                                 bit-packed, 0x04 data runs, 0x05 nullable
                                 data bit-packed, 0x06 nullable data runs
1       1      parameter         Value kind for predicate and dictionary pages,
                                 code width w (1 to 16) for bit-packed pages
                                 (0x03 and 0x05), 0 for run pages
2       2      reserved          0
4       4      body length       Bytes of the page body that follows
8       4      count             Dictionary entries N (1 to 65,536) or data
                                 rows (1 or more). 0 on predicate pages.
======  =====  ================  ==============================================

Nullable data pages (0x05 and 0x06) have a 16-byte header: the 12 bytes above,
then the non-null count (4 bytes), the number of rows whose level is 1. The
body length counts the bytes after these 16.

A chunk's stream is exactly one predicate page, one dictionary page and zero
or more data pages, in that order, and it ends at a page boundary in the frame
that has the chunk end flag. Nullable and non-nullable data pages may be mixed
in one chunk. A chunk spans at most 4,096 host frames, counting the frame that
starts it, which holds a 65,536-entry dictionary of 64-byte strings and its
data pages. The port aborts a longer chunk as malformed when its 4,097th frame
arrives.

Values
~~~~~~

==========  =====  ==================================================
Value kind  Code   Encoding
==========  =====  ==================================================
int8        0x01   1 byte, two's complement
int16       0x02   2 bytes, two's complement, big-endian
int32       0x03   4 bytes, two's complement, big-endian
int64       0x04   8 bytes, two's complement, big-endian
string      0x05   1 length byte L (0 to 64), then L bytes
==========  =====  ==================================================

Integers compare as signed numbers. Strings compare as unsigned bytes, from
the first byte, and a string that is a prefix of another sorts first.

Dictionary page
~~~~~~~~~~~~~~~

The body holds N values of the page's kind, strictly ascending. The code of a
value is its position, starting at 0. The kind must equal the predicate page's
kind, and the body length must equal the sum of the value sizes.

Predicate page
~~~~~~~~~~~~~~

======  =====  ===================================================
Offset  Bytes  Field
======  =====  ===================================================
0       1      term count T (1 to 4)
1       1      flags: bit 0 is the NULL result, the result of
               every NULL row, other bits 0
2       2      truth table
4       ...    T term records
======  =====  ===================================================

Term k (0 to T-1) gives bit k of the term index i. The entry qualifies when
bit i of the truth table is 1. Terms past T contribute 0.

A NULL row's result cannot be found from the truth table, because SQL's
three-valued logic gives unknown where two-valued logic gives true (x > 5 OR
NOT x > 5 holds for every value, but not for NULL). You compute it and send it
as the NULL result. The port checks it against two rules, and a flag that
breaks either aborts the chunk as malformed (status 3):

* With no IS NULL term the NULL result must be 0, so NULL never qualifies
  through a comparison.
* With IS NULL terms it may be 1 only if every truth table bit i below 2^T
  whose index has all IS NULL terms' bits set is 1, whatever the other terms'
  bits are. Bits at and above 2^T are never used.

IS NULL alone is one IS NULL term with truth table 0x0002 and NULL result 1.
IS NOT NULL is the same term with truth table 0x0001 and NULL result 0. IS
NULL OR a comparison (IS NULL as term 0, the comparison as term 1) has truth
table 0x000E and NULL result 1. IS NULL AND a comparison has 0x0008
and NULL result 0, since the comparison is unknown for NULL.

==========  =======================================================================
Term kind   Record
==========  =======================================================================
0x01 range  kind, lower mode, upper mode, lower value if present, upper value if
            present. A mode is 0 (absent), 1 (inclusive) or 2 (exclusive).
0x02 LIKE   kind, flags (bit 0 escape enabled), escape byte, pattern length P
            (0 to 32), P pattern bytes. String kind only.
0x03 IN     kind, count K (2 bytes), K values strictly ascending. K is 1 to 512
            for integers and 1 to 64 for strings.
0x04 IS     kind only. False for every dictionary entry, so the term's bit is
NULL        0 for every code, and the NULL result says what NULL rows return.
==========  =======================================================================

A predicate has at most one LIKE term and at most one IN term. A range term
holds for a value v when v is at or above (inclusive) or above (exclusive) the
lower bound, and at or below or below the upper bound. An absent bound always
holds. LIKE matches the whole string: ``%`` matches any run of bytes, ``_``
matches exactly one byte, and the escape byte makes the byte after it a
literal. A pattern that ends in an unpaired escape byte is malformed.

Data pages
~~~~~~~~~~

A bit-packed page (0x03) holds ``count`` codes of w bits. Code i occupies bits
i x w to i x w + w - 1 of the body, where bit 0 is the least significant bit of
the first body byte. The body length is exactly ceil(count x w / 8) and unused
bits of the last byte are 0.

A run page (0x04) holds run records, each a varint code followed by a varint
length of at least 1. The lengths add up to ``count``. A varint is unsigned
LEB128: 7 bits per byte, the least significant group first, bit 7 set on every
byte but the last, at most 5 bytes. A code is at most 3 bytes and the
shortest record is 2 bytes.

Every code must be below the dictionary's N.

Nullable data pages
~~~~~~~~~~~~~~~~~~~

A nullable page gives every row a definition level, 1 for a value and 0 for
NULL, as a sequence of level records. Each record starts with a varint v.

* v even is a level run: ``v >> 2`` rows (at least 1), all with level
  ``(v >> 1) & 1``.
* v odd is a level group: ``v >> 1`` rows (1 to 64), followed by
  ceil(rows / 8) level bytes, bit j for row j, least significant bit first,
  unused bits 0.

The codes of the record's non-null rows follow it at once: ceil(k x w / 8)
bytes of k codes bit-packed as in a 0x03 page, unused bits 0, on a 0x05 page,
or run records as in a 0x04 page, whose lengths add up to k, on a 0x06 page.
A run of NULL rows, and a group with no level set, have no codes. The rows of
all records add up to the row count, their non-null rows add up to the
non-null count, and the records fill the body exactly. Anything else aborts
the chunk as malformed (status 3).

Result stream
-------------

For every data page the port returns one result page, in order, and after the
last one a 16-byte chunk trailer. A result frame carries bytes of one chunk
only. The first result frame of a chunk has the chunk start flag and the last
has the chunk end flag. A result frame holds at most 1,484 page bytes. It is
closed when it is full, when its chunk ends, before a cut-through frame that it
cannot become (below), or earlier when the port's transmit side would otherwise
fall idle. A frame that is neither full nor the last of its chunk holds at
least 32 page bytes after an early close, and as few as 1 before a cut-through
frame. Take each frame's page byte count from its header, and never assume a
full frame.

Cut-through pages
~~~~~~~~~~~~~~~~~

The results of bit-packed pages (0x03) of 1 and 2-bit codes are cut-through.
The port ends one cut-through result frame (type 0x83) with the last run of
the cut-through result bytes that each host frame owns (below), and starts it
while it is still making them, so that a long line-rate chunk of narrow codes
adds no wait to the chunk behind it. Each result byte of such a page belongs
to one host frame:

* The 8 result header bytes belong to the frame that holds the input page
  header's last byte (byte 11).
* On a 1-bit page, result body byte j belongs to the frame that holds input
  body byte j.
* On a 2-bit page, result body byte j belongs to the frame that holds input
  body byte 2j + 1, or the last body byte when the body has no byte 2j + 1.

The result bytes that one host frame owns on consecutive cut-through pages form
a run, so a host frame whose cut-through pages are separated by another data
page has a run on each side of that page. Every run of a host frame but its
last is held: its bytes leave like the results of other pages. The last run
ends a cut-through frame (type 0x83), which carries that run last. In front of
the run the frame may carry result bytes that were made earlier and have not
left yet, such as the results of other pages and held runs, up to 1,484 page
bytes in all. A result frame may carry the first bytes of such a run, but
never its last byte. A host frame that
owns no cut-through result byte makes no cut-through frame. All other result
bytes, of other pages, of held runs and the trailer, go in result frames
(0x81) as above. The frames of one chunk carry its result stream in
order, whatever their types, so you rebuild the stream by joining the page
bytes of every frame of the chunk in sequence order. A cut-through frame never
carries the chunk end flag, because the trailer always follows it in a
result frame, and it carries the chunk start flag when it is the chunk's first
frame.

The port may cut a cut-through frame short, if its transmit side runs out of
bytes, or if the chunk is aborted or the lane reset while the frame is on the
wire. It then ends the frame with an inverted frame check sequence, so your
receiver drops it. The chunk then ends with an abort trailer, with status 11
after a transmit underrun or the abort's own status, or, after a lane reset,
as every chunk does at a lane reset. After a transmit underrun the port still
sends the chunk's later frames, and the trailer's counts cover the whole
chunk. The port counts such frames in its TX_CUT_SHORT register. When the
frame cut short was the chunk's first, it carried the chunk start flag, so
the chunk's frames that you receive come without it. Take a change of the
chunk number, not the start flag, as the start of the next chunk.

Result pages have an 8-byte header: page type (0x83 bits or 0x84 runs), 3
reserved bytes and the row count (4 bytes).

* A bit-packed input page returns a bits page: ceil(rows / 8) bytes, bit i set
  when row i qualifies, least significant bit first, unused bits 0.
* A run page returns a runs page: records varint((length << 1) | bit), where bit
  is 1 for qualifying rows. Neighbouring records never have the same bit, and
  the lengths add up to the row count.
* A nullable page returns a nullable result page (0x86). Its body is a
  sequence of result records, each starting with a varint r. An odd r is a
  bits record of ``r >> 1`` rows followed by ceil(rows / 8) bytes of result
  bits, least significant bit first, unused bits 0. An even r is a result run
  of ``r >> 2`` rows with result ``(r >> 1) & 1``.

The records of a nullable result page mirror the level records. A level group
returns a bits record of its rows, whatever form its codes took. A run of
NULL rows returns a result run with the NULL result. A run of non-null rows
returns a bits record of its rows on a 0x05 page and one result run per code
run on a 0x06 page. Neighbouring result runs with the same result are merged,
across level records too, so two result runs in a row always differ. Every
row of a NULL level returns the NULL result and counts as qualifying when it
is 1.

A result page is never longer than its input page. The header is 8 bytes
against 12. A bits body is w times shorter than the codes it answers. A run
record's varint(length << 1 | bit) is at most one byte longer than the input's
varint(length), and the input record also holds at least one code byte.
Merging neighbours only removes records. On a nullable page each result
record is no longer than the level record it answers with its codes: a bits
record's varint has the same or a smaller value than the level record's, its
bits take no more bytes than the levels of a group or the codes of a run, and a
result run's varint is at most one byte longer than the code run's length
varint. The trailer is no longer than the predicate page, which is at least
16 bytes and returns nothing, so a chunk's result stream is never longer than
its input stream.

======  =====  =========================================================
Offset  Bytes  Trailer field
======  =====  =========================================================
0       1      0x85
1       1      status: 0 for a good chunk, else the abort reason
2       2      reserved, 0
4       6      rows in the chunk's data pages
10      6      qualifying rows
======  =====  =========================================================

The counts in an abort trailer are those of every row looked up before the
abort, including rows of a partial byte or open run that the abort drops, and
you must discard every result page of an aborted chunk.

========  ====================  =================================================
Status    Reason                Cause
========  ====================  =================================================
1         lost frame            A sequence gap inside the chunk, or the next
                                chunk started before this one ended.
2         skipped               No frame of this chunk number arrived.
3         malformed             A page, header field or term breaks the rules
                                above, or the stream does not end at a page
                                boundary, or run lengths do not add up.
4         unsorted dictionary   Dictionary values not strictly ascending.
5         unsorted IN-list      IN values not strictly ascending.
6         code out of range     A data page holds a code at or above N.
7         credit violation      The chunk started above the credit limit.
8         flushed               A flush frame ended the chunk before its last
                                frame arrived.
11        transmit underrun     A cut-through frame of the chunk was cut short
                                because the transmit side ran out of bytes.
========  ====================  =================================================

Epoch, credit and recovery
--------------------------

A port starts unsynchronized after power-up, after a core reset, after a lane
reset and after it loses link or its receive clock. While unsynchronized it
drops every frame but a start frame, and it sends credit frames with the
synchronized flag clear and a credit limit of 0.

To synchronize, send a start frame with an epoch that differs from the last
one you used on this port and with the first chunk number C0. The port adopts
the epoch, answers at once with a credit frame that has the synchronized flag
set, and from then on stamps every return frame with that epoch. Its credit
limit is then C0 + 1. Repeat the start frame, with the same epoch, until such a
frame arrives. An unsynchronized port adopts any start frame, so the new epoch
is your duty. A synchronized port ignores a start frame with its own epoch. A
start frame with another epoch ends the chunk being received with reason 1,
and the port adopts the new epoch once every chunk that it has answered has
retired. Until then it keeps answering with the old epoch, so keep repeating
the start frame.

You may start chunk n when n is at or below the credit limit, counting modulo
65,536 over a window of 32,768. Send the frames of one chunk consecutively, and
chunk numbers in order with none left out. The limit rises by one each time a
chunk is retired, which is when its last lookup has been read or it has been
aborted. The limit is absolute, so a lost return frame costs nothing once a
later one arrives. Whenever its transmit side has been idle for 100 us, the
port sends a credit frame.

If a chunk's result does not arrive, send a flush frame whose chunk number is
the last chunk you sent, and repeat it after a timeout until the credit limit
is at least that number plus 2. The port aborts the chunk it is receiving, if
any, answers every chunk number up to the flush's that it never saw with a
skipped trailer, and continues with the next number. A flush needs no credit.
A flush naming a chunk above the credit limit is answered only up to the
limit, and the port records a credit violation.

Trailers come back in chunk order. A lost result frame can take a trailer
with it, so treat the trailer of chunk n as the end of every earlier chunk
that has none, and count those chunks' results as lost.

When a return frame with the synchronized flag clear arrives after you have
seen your epoch, the port has lost its state. Every chunk without a trailer is
lost. Send a start frame with a new epoch.

The port checks the sequence number of every frame that it accepts. A gap
aborts the chunk being received with reason 1, and the port then drops frames
until the next chunk start. A frame that starts chunk n ends any chunk still
open (reason 1), answers every number between the last chunk seen and n with
a skipped trailer, and takes a bitmap buffer for n. A chunk that starts above
the credit limit is aborted with reason 7 and takes no buffer. A frame with a
bad frame check sequence never reaches the parser, so it has the same effect as
a lost frame, and its header is never acted on.

Changes since release 1.0
-------------------------

A host written for release 1.0 keeps working for non-nullable columns if it
accepts the new frame type. What is new:

* Return frames of type 0x83 carry the results of 1 and 2-bit pages, with a
  12-byte filter header. Join their page bytes with those of 0x81 frames in
  sequence order.
* Nullable data pages 0x05 and 0x06 with a 16-byte header and level records,
  answered by nullable result pages 0x86.
* The IS NULL term (kind 0x04) and the NULL result flag of the predicate page,
  which the port now checks. A predicate with no IS NULL term and the flag
  set, which release 1.0 ignored, now aborts the chunk as malformed.
* A chunk spans at most 4,096 host frames.
* Trailer status 11, transmit underrun.
