Bank count from the first synthesis
===================================

The first full synthesis of the RTL at eight banks (``make synth``, flow
synthesis script at the time of the RTL's first commit) gave:

.. code-block:: text

   standard cells                                65843
     buffers                                      5025
     flip-flops                                  13387
   cells without buffers and ties                60817
   planned cells                                 48000
   against the plan                             126.7%

Each bank, with its share of the crossbar queues and the ingress credits,
costs about 5,700 cells, so seven banks would give about 55,000 and six about
49,400. The bank count moves the size most and the specification accepts six
to eight banks, so ``NUM_BANKS`` was set to six, the count nearest 48,000.
The same script then gave:

.. code-block:: text

   cells without buffers and ties                49362
   planned cells                                 48000
   against the plan                             102.8%
   macros                                           16

With six banks the block holds 1,536 rows and 16 SRAM macros, and its peak
is 3 records per cycle (2.93 after forced scans and arms). The bench's
workload run measures 2.94. The locked throughput goal of 3.8 is written for
eight banks, so it stays unmet and is listed as pending until the limits are
restated for six banks (2.85).

Tile positions had been a 9-bit number whose low bits named the bank. With a
bank count that is not a power of two the descriptor now names the first
tile's bank and its tile within the bank, and the post unit steps bank first.
