Reference model
===============

The reference model is a Python package (``model/we_model``) written from the specification alone. It
gives the expected ciphertext, hash and MAC of a line, and the completions and final memory image of a
packet sequence. The testbench cannot call Python, so the model writes its expected values into case files
under ``tests/cases``, and the testbench checks its own SystemVerilog reference functions and the RTL
against them. The model uses only the Python standard library.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``aes.py``
     - AES-128 encryption typed in from AES (FIPS-197): S-box, key expansion, the four round transforms,
       and the lane's derivation of round key 10 from round key 9 with Rcon 0x36
   * - ``xts.py``
     - multiplication by alpha, the tweak, and XTS encryption of a data unit and of one 64-byte line
   * - ``gf64.py``
     - GF(2^64) multiplication with x^64 + x^4 + x^3 + x + 1 and the line hash by Horner's rule
   * - ``mac.py``
     - the MAC block, the 56-bit MAC and the 8-byte slot
   * - ``engine.py``
     - the engine at the level of outcomes: packets in, completions and memory image out

Engine model
------------

The engine model takes a list of packets (opcode, domain, ``in_addr``, ``in_data``) and an initial memory
image (byte address of a line to 64 bytes, zero where absent). It processes the packets in order with the
rules of the specification: packet numbers as completion tags, domain and register checks, the keys of the
last KEY_LOAD, MAC_BASE as it stands when the WRITE is processed, slot *L* mod 8 of the MAC line with a zero
top byte, and MAC lines that keep the memory contents in the slots no WRITE touched. Memory is taken to
give no error responses, so every status is OK or REQUEST_ERROR.

The model returns the completions in packet order, the memory image, the set of lines written, and the set
of lines whose contents are not yet known to be in memory. Because the order between a FLUSH completion and
the other completions is free, the testbench compares the two streams separately.

A line counts as settled under these rules:

- A data line is settled by any FLUSH accepted after its last WRITE.
- A MAC line is settled by a FLUSH of the domain that updated it last, accepted after that update. A FLUSH
  of another domain that updated the same line is not enough, because an eviction between the updates can
  leave the cached entry without its shared mark.

The model refuses a packet list in which a data line and a MAC line share an address, since the order of
the two writes to memory is free.

Checks
------

``python3 model/test_model.py`` runs every check and exits with a nonzero status if one fails. The test
functions can also be collected by pytest. The published vectors are typed into ``tests/fixtures``, one small
file each, with the document and section on its first line.

.. list-table::
   :header-rows: 1

   * - Check
     - Against
   * - S-box
     - the multiplicative inverse and affine transform of AES (FIPS-197), section 5.1.1, computed for all
       256 entries
   * - AES-128 encryption
     - AES (FIPS-197), appendix C.1
   * - key expansion, words w0 to w43
     - AES (FIPS-197), appendix A.1
   * - round key 10 from round key 9
     - the full key schedule, for the appendix A.1 key and 200 random keys
   * - XTS, two blocks
     - XTS-AES (IEEE Std 1619-2007), annex B, XTS-AES-128 vectors 1 and 2
   * - XTS, one line of four blocks
     - the first 64 bytes of vector 4 of the same annex, through the line function
   * - multiplication by alpha
     - hand values, including the carry out of bit 127 (0x87 into byte 0)
   * - GF(2^64) multiplication
     - hand values (x^63 times x gives 0x1B) and an independent carry-less multiply with long division, on
       500 random pairs
   * - line hash
     - H = 1 gives the XOR of the address and the eight words, H = x shifts by one place per word
   * - engine
     - hand-built sequences for each rule above, and the tag wrap at 65,536 packets
   * - case files
     - regenerated into ``build/model_py/regenerated`` and compared byte for byte with ``tests/cases``

Every check was seen to fail on a bad input in a scratch copy of the model and fixtures:

- one bit flipped in the appendix C.1 ciphertext, in word w43 of appendix A.1 and in the vector 1
  ciphertext failed those three checks;
- one S-box entry changed failed the S-box, AES, XTS and case file checks;
- the reduction constant changed to 0x1D failed the GF(2^64), hash and case file checks;
- 0x86 in place of 0x87 in the alpha step failed the alpha, XTS and case file checks;
- Rcon 0x37 in place of 0x36 failed the round key 10, AES and XTS checks;
- a one in the top byte of a slot failed the MAC check;
- the MAC line address moved by one line, domain 0 treated as keyed, a wrong register index mask, a
  tag modulus of 2^17 and a FLUSH that settles every MAC line each failed their engine checks;
- one hex digit changed in a case file failed the regeneration check.

Case files
----------

``python3 model/gen_cases.py`` writes the case files into ``tests/cases`` (or into the folder given as its
argument). The random values come from a fixed seed, so a run reproduces the committed files byte for byte.
Every file is read with ``$readmemh``. Its first line names the generator, the following comment lines give
the layout, and each other line is one fixed-width hex number with the fields concatenated most
significant first.

Crypto vectors
~~~~~~~~~~~~~~

``crypto_vectors.hex`` holds 64 vectors of 1776 bits (444 hex digits). The first four use edge values
(all-zero keys with H = 0 and address 0, the largest address, H = 1, H = 2^64 - 1 with an all-ones line)
and the other 60 are random.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1775:1648
     - K_data
   * - 1647:1520
     - K_tweak
   * - 1519:1392
     - K_mac
   * - 1391:1328
     - H
   * - 1327:1272
     - line address *L*
   * - 1271:760
     - plaintext (``in_data``)
   * - 759:632
     - tweak T = AES(K_tweak, *L*)
   * - 631:120
     - ciphertext (the line as written to memory)
   * - 119:56
     - hash h
   * - 55:0
     - MAC

Keys and the tweak hold byte *k* of the block in bits ``[8k+7:8k]`` of their field, as they sit in the
KEY_LOAD packet. The plaintext and ciphertext hold byte *i* of the line in bits ``[8i+7:8i]``.

Scenarios
~~~~~~~~~

Each scenario file holds records of 608 bits (152 hex digits). ``scenario_two_domains.hex`` has key loads
and MAC bases for two domains, writes in domains 0, 1 and 2, a write to an unkeyed domain, a rewrite of
one line and a FLUSH of each domain, over a MAC line with contents in memory before the run.
``scenario_rekey_sharing.hex`` has each kind of request error, a MAC base and a key changed between
writes, a MAC line shared by two domains, and a MAC base at which the MAC line address wraps modulo 2^64.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 607:604
     - kind
   * - 603:588
     - tag (packet number)
   * - 587:584
     - opcode
   * - 583:580
     - domain
   * - 579:576
     - status (completions only)
   * - 575:512
     - ``in_addr`` of a packet, or byte address of a memory line
   * - 511:0
     - ``in_data`` of a packet, or contents of a memory line (byte *i* in bits ``[8i+7:8i]``)

.. list-table::
   :header-rows: 1

   * - Kind
     - Record
   * - 1
     - memory line before the run
   * - 2
     - packet to send, in order
   * - 3
     - expected completion, in packet order
   * - 4
     - memory line after the last completion
   * - 15
     - end of file

The records come grouped by kind in this order. Kind 4 lists every line the scenario writes, and every
other line keeps its contents from before the run. The generator refuses a scenario that leaves a written
line unsettled.
