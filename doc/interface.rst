Mapper slice interface
======================

The mapper slice sees every event of a read on the west event port, forwards it east three cycles later, maps the read against its shard of the index and merges its best chain into the record that travels east on the merge link. This document gives everything that can be observed at the ports, cycle by cycle where it matters, and the rules that decide every record. The reference model in ``model/`` implements these rules bit for bit.

All ports are synchronous to the rising edge of ``clk``. A "cycle" below is one period of ``clk``, and an input is "offered in cycle t" when it is stable before rising edge t.

Ports
-----

======================  ====  ====  =====  ==========================================================
Port                    Dir   Bits  Edge   Meaning
======================  ====  ====  =====  ==========================================================
``clk``                 in    1     south  Clock, 900 MHz in functional mode, 100 MHz in scan shift
``rst_n``               in    1     south  Synchronous reset, asserted low
``inst_id``             in    6     south  Strapped instance ID, static while out of reset
``scan_en``             in    1     south  Scan enable, also the test enable of every clock gate
``scan_in``             in    8     south  Scan chain inputs
``scan_out``            out   8     south  Scan chain outputs
``ev_in_valid``         in    1     west   Event valid
``ev_in_level``         in    16    west   Event level, or the low half of a configuration word
``ev_in_tag``           in    20    west   Read tag, or the high half of a configuration word in bits 15:0
``ev_in_start``         in    1     west   First event of a read, or first word of a configuration packet
``ev_in_end``           in    1     west   Last event of a read
``ev_in_cfg``           in    1     west   The event is a configuration word
``ev_out_*``            out   40    east   The same six fields, forwarded
``mg_in_valid``         in    1     west   Record valid
``mg_in_tag``           in    20    west   Read tag of the record
``mg_in_score``         in    16    west   Chain score, unsigned with three fraction bits
``mg_in_strand``        in    1     west   Strand of the best chain
``mg_in_pos``           in    27    west   Reference position of the best chain's last anchor
``mg_in_credit``        out   1     west   One west buffer entry freed (one pulse for each credit)
``mg_out_*``            out   65    east   The record sent east, with ``mg_out_valid``
``mg_out_credit``       in    1     east   One credit returned by the east neighbour
======================  ====  ====  =====  ==========================================================

West and east ports are mirror pairs: ``ev_in_level[3]`` sits at the same height and on the same layer as ``ev_out_level[3]``, and so on for every bit.

Event stream
------------

At most one event is offered per cycle, and the slice never refuses one. Every event offered with ``ev_in_valid`` high in cycle t appears unchanged on ``ev_out_*`` in cycle t+3, configuration words and events outside reads included, unless a reset holds ``ev_out_valid`` low in cycle t+3 (Reset below). ``ev_out_valid`` is low in every other cycle. The forwarding path does not depend on configuration or on any other part of the slice.

An event with ``ev_in_cfg`` low is a level event. Level events form reads:

* A level event with ``ev_in_start`` high opens a read. Its tag is the read's tag, and the other events of the read should carry the same tag. The slice uses the tag of the start event.
* The level events after it belong to the read, up to and including the first one with ``ev_in_end`` high. An event with both ``ev_in_start`` and ``ev_in_end`` high is a read of one event.
* A start event while a read is open first closes the open read, exactly as if the previous level event had carried ``ev_in_end``.
* Level events outside any read (for example before the first start after reset) are forwarded and otherwise ignored.
* Configuration words may arrive at any place, inside reads too. They are not levels and do not count as events of a read.

The query index of an event is its place in the read, starting at 0 for the start event.

A read is **mapped** by this instance when the enable bit was set at the read's start event and the read has at least six level events. A read that is not mapped produces no anchor queue items, no merge table entry and no local result. Reads of fewer than six events are therefore not mapped by any instance. The enable bit decides only which reads are mapped, and the merge unit and the link work whatever its value.

Configuration packets
---------------------

A configuration packet is a header word followed by its data words. A configuration word is carried by an event with ``ev_in_valid`` and ``ev_in_cfg`` high. The 32-bit word is ``{ev_in_tag[15:0], ev_in_level[15:0]}``, and ``ev_in_tag[19:16]`` is ignored. A word with ``ev_in_start`` high is a header, and every other configuration word is a data word. Level events may lie between the words of a packet and do not disturb it. A header always opens a new packet, and a packet that is still waiting for data words is abandoned without any write. Data words that arrive when no packet is open are ignored.

Header word:

=======  ===================================================
Bits     Field
=======  ===================================================
31:26    Target instance ID
25       Broadcast: every instance accepts the packet
24:22    Operation
21:10    Reserved, ignored
9:0      Address
=======  ===================================================

An instance accepts the packet when the broadcast bit is set or the target equals ``inst_id``. Packets for other instances are forwarded and otherwise ignored.

===========  ==========================  ==========  ==================================================
Operation    Name                        Data words  Address
===========  ==========================  ==========  ==================================================
0            Register write              1           Register address (table below)
1            Bucket RAM write            1           Bank in 9:8, bucket in 7:0
2            Position RAM row write      4           Bank in 9:8, row in 7:0; data words lane 0 first
3            Flush                       0           Ignored
4 to 7       Reserved                    0           Ignored; the packet has no effect
===========  ==========================  ==========  ==================================================

Registers
~~~~~~~~~

Every register resets to zero. A register write takes effect for every event after its data word.

===========  ======================  ====================================================================
Address      Register                Contents
===========  ======================  ====================================================================
0x00-0x0E    ``threshold[0..14]``    Bits 15:0, quantizer thresholds, unsigned
0x10         ``weight``              Bits 15:0, seed weight w, score format (three fraction bits)
0x11         ``coef``                Bits 11:0, linear gap coefficient, unsigned with eight fraction bits
0x12         ``max_dist``            Bits 15:0, largest reference distance dy of a pair
0x13         ``band``                Bits 15:0, largest gap g of a pair
0x14         ``control``             Bit 0 enable, bit 1 row head
other        none                    The write is ignored
===========  ======================  ====================================================================

Index RAM entries
~~~~~~~~~~~~~~~~~

The RAMs have no reset and hold arbitrary values at power-up and through reset. All 1,024 bucket entries (four banks of 256) must be written before the slice is enabled.

Bucket entry (32 bits): bits 9:0 are the start, a position RAM index whose bits 9:2 select the row and bits 1:0 the first lane. Bits 12:10 are the count, 0 to 4. Other bits are ignored. The bucket's lanes are first lane to first lane plus count minus one, and lanes beyond lane 3 are ignored, so a bucket never spans two rows.

Position entry (32 bits, four to a row): bit 31 is the strand, bits 30:4 the reference position and bits 3:0 the check tag. Positions on strand 1 count along the reverse strand of the reference, so that a read that matches the reverse strand sees rising positions as its query index rises. The record reports positions in the same coordinates.

A bucket write happens in its data word's slot of the bank stage, and a position row write in its fourth data word's slot of the position stage. Each event owns one slot in each stage, so writes and lookups never meet on a RAM port, and a lookup sees every write of a configuration word that arrived before the lookup's event.

Seeding and lookup
------------------

Quantizer
  The 4-bit code of a level is the number of thresholds that are less than or equal to the level, 0 to 15. Thresholds need not be sorted.

Seed
  From the event with query index 5 onwards, each level event of a mapped read gives a 24-bit seed of the codes of the last six events of the read, the oldest in bits 23:20 and the current event's in bits 3:0. The seed's query index is the current event's. Events with a query index above 65,535 give no seed.

Hash
  With s the seed and all arithmetic modulo 2^24::

      h1 = s ^ (s >> 13)
      h2 = h1 * 0x5BD1E9
      h  = h2 ^ (h2 >> 11)

  Bits 23:22 of h select the bank, bits 21:14 the bucket, and bits 3:0 form the check tag.

Hits
  The bank reads the bucket entry, then the position row. Every lane of the bucket whose check tag equals the seed's becomes a hit (strand, position, query index), in lane order, up to four a seed.

Anchor queue
------------

The queue holds 32 items. An item is a start marker, an anchor (a hit) or an end marker. Each cycle the queue first gives its oldest item, if any, to the sorter. A seed's items then enter together, in this order:

1. the start marker, with the read's first seed: it carries the read's copy of the chain parameters (weight, coef, max_dist, band), taken at the read's start event;
2. the seed's hits, in lane order;
3. the end marker, with the event that closes the read (its end event, or the start event of the next read): it carries the read's merge table entry, if it got one.

With occ the items held at the start of the cycle, pop equal to 1 when occ is above zero, m the markers and n the hits entering in the cycle, the hits enter only if ``occ - pop + m + n <= 30``. Otherwise all n hits of that seed are dropped. Markers are never dropped. The two slots that hits may not use always leave room for them, because markers of different reads enter at least five cycles apart. The closest case is an end marker that enters with the next read's start event, five events before that read's start marker enters with its first seed.

The items of every mapped read reach the chainer in read order. Each read's items are numbered by a 4-bit read order, counted modulo 16, that increases by one for every mapped read.

Diagonal sorter
---------------

The sorter holds up to 16 items and orders them by the key (read order, kind, strand, diagonal group, query index), where kind is 0 for a start marker, 1 for an anchor and 2 for an end marker, and the diagonal group is ``(position - query index) >> 8`` as a signed number (arithmetic shift). Read orders are compared as ages, which is exact because the sorter never holds more than eight reads. Items with equal keys leave in arrival order.

Each cycle, if the sorter holds 16 items or holds an end marker, it first gives its smallest item to the chainer. It then takes the queue's item of that cycle, if any. It never refuses an item.

Within one group the anchors leave by query index, so a predecessor with a smaller query index reaches the chainer first whatever the sign of its gap. Across groups the sort usually brings the anchor with the larger diagonal later, but a full sorter can emit an anchor of a higher group before a later anchor of a lower group arrives. The chainer's pair conditions alone decide whether a pair counts.

Chainer
-------

The chainer processes items in the order the sorter gives them. A start marker loads the read's chain parameters and empties the window. For each anchor i, the window holds up to ``WINDOW_DEPTH`` anchors that came before it in the same read, the newest first. For each window anchor j::

    dx = q_i - q_j                   (query distance)
    dy = r_i - r_j                   (reference distance)
    g  = |dx - dy|

The pair counts only if the strands are equal, ``0 < dx``, ``0 < dy <= max_dist`` and ``g <= band``. Its pair term is signed::

    pair(j, i) = min(8 * dx, 8 * dy, weight) - cost(g)

where the gap cost, in score units of 1/8, is zero for g = 0 and otherwise::

    p      = position of the leading one of g (0 to 15)
    frac   = ((g << 12) >> p) & 0xFFF            (12 bits below the leading one)
    k      = frac >> 8,  r = frac & 0xFF
    T[k]   = floor(256 * log2(1 + k / 16)),  k = 0 to 16   (T[16] = 256)
    log2g  = 256 * p + T[k] + (((T[k+1] - T[k]) * r) >> 8)     (eight fraction bits)
    cost   = ((coef * g) >> 5) + (log2g >> 6)

The table T holds 0, 22, 43, 63, 82, 100, 117, 134, 149, 164, 179, 193, 206, 219, 232, 244 and 256. The linear term and half of log2(g) are each truncated to three fraction bits before they are added. The score of anchor i is::

    f(i) = max(weight, max over counting pairs of sat(f(j) + pair(j, i)))

where sat clamps to 0 and 0xFFFF. Only f(j) plus the pair term saturates.

The read's local result is the anchor with the highest f, the earliest in chainer order on a tie: its score, strand and position. A read with no anchors gives score 0, strand 0 and position 0. The end marker hands the local result to the merge table.

Merge link
----------

Each record carries a read tag, a score, a strand and a position. The row carries exactly one record for each read that the row head mapped, in read order, and no instance drops, adds or reorders one. Read tags of the reads in flight along a row must differ. A tag may be used again once its read's record has left the east end of the row, even while some instance still holds an entry with that tag whose record never came.

Credits
  The sender holds a credit counter that is 4 after reset. It sends a record only while the counter is above zero, and the counter falls by one for each record sent and rises by one for each cycle with the credit input high. A credit that arrives on ``mg_out_credit`` in cycle t can carry a record that leaves in cycle t+2. ``mg_in_credit`` is high for one cycle for each west buffer entry that is freed, in the cycle in which the record that held the entry leaves on ``mg_out_*``, and never in reset.

Hop latency
  A record offered on the west port in cycle t leaves on the east port in cycle t+3 at the earliest. It leaves exactly then when the west buffer holds no older record, its merge table entry (if any) is filled, and a credit is held. A record that has to wait leaves at most two cycles after the last of these three conditions comes to hold, where a credit counts from the cycle in which it arrives.

Merge table
  The table holds 32 entries in read order. At the event that closes every mapped read, an entry is reserved with the read's tag, unless the table is full, in which case the read gets no entry and its local result is discarded. The reservation is made within 6 cycles of the event's arrival at the west port. The entry is filled when the chainer's result comes back. The entries that a record frees, at a merge or as the row head's own record, can be reserved again from the cycle in which that record leaves on ``mg_out_*``. With the table full, a read whose closing event arrives in the six cycles before that cycle may or may not get an entry.

  A west record for a read must arrive at least 12 cycles after the event that closed the read arrived at the same instance's west port. The row guarantees this. The head's record leaves at least 15 cycles after the closing event reached the head, and the event reaches the next instance three cycles later, so the record arrives there at least 12 cycles after the event. Further east, events take three cycles an instance and records at least three.

Ordinary instance (row head bit clear)
  West records enter a four-entry buffer. For the record at the head of the buffer, the table is searched by tag:

  * If the newest entry with the tag is filled, the two are merged: the higher score wins, the west record on a tie, and the record keeps its tag. That entry and every older entry are freed, including an older entry with the same tag whose record never came.
  * If that entry is still waiting for its result, the record waits at the head of the buffer for that result, even when an older entry with the tag is filled.
  * If no entry has the tag, the record passes unchanged.

Row head (row head bit set)
  The head sends its own filled entries east in read order, each as soon as it and every older entry have been sent, and frees them. It ignores ``mg_in_valid`` and returns no credits. The row head bit may be changed only while the table is empty and no record is in flight. A change of the bit acts on records offered from the second cycle after its data word, and a record offered earlier counts as in flight.

Flush
  A flush packet frees every entry of the table. It is legal only after the traffic has drained, that is, when every mapped read's result has been filled and no record is in flight. It releases entries whose records will never arrive, for example after the link contract below was broken. A read that closes after the flush header keeps the entry that it reserves.

Link contract
  The table never fills while the east end of the row returns each credit within 16 cycles of the record that used it, reads that are mapped last at least six cycles each, and the row's instances all run with the same configuration of reads. The design plan derives the bound (Merge table bound).

Reset
-----

``rst_n`` is sampled at every rising edge. Reset clears every register, configuration included, and not the RAMs. Every clock gate is open while the slice is in reset.

The slice is in reset at a rising edge when ``rst_n`` was sampled low at the edge before it. So:

* The minimum reset is two cycles with ``rst_n`` low at the pin. The testbench applies exactly that.
* In the first cycle after ``rst_n`` is first sampled low, the outputs still show their earlier state. From the second cycle on, ``ev_out_valid``, ``mg_out_valid`` and ``mg_in_credit`` are low, and no event or record is accepted.
* An event or a record offered in the first cycle with ``rst_n`` high at the pin is ignored, and such an event is not forwarded. The second cycle with ``rst_n`` high is the first accepting cycle.

A read cut by reset is lost, and level events up to the next start event are only forwarded. A configuration word that arrives in the cycle in which ``rst_n`` first goes low, or in the eight cycles before it, may or may not complete its RAM write. The chip resets a row as a whole on one net released in one cycle, so both ends of every link restart together with a credit counter of 4. A reset of one instance alone loses the records and credits held at its links, so its neighbours must be reset with it.
