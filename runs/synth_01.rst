synth_01: first synthesis at 64 tag entries
============================================

The whole block was synthesised flat by the flow's synthesis step (ASAP7,
LVT, RVT and SLVT, mapped for 841.7 ps at the slow corner) as soon as every
unit elaborated, with TAG_ENTRIES at 64.

.. code-block:: text

   99530 2.31E+04 cells
   15905    4640.0 DFFHQNx1
   11702    1880.5 XNOR2x2      (tag compare, 12 ports x 64 entries)

The count was twice the estimate of 48,000 cells. Unit synthesis put 47,000
cells in ``wrp_sched``, 14,800 in ``wrp_coord``, 14,600 in ``wrp_fetch`` and
5,900 in ``wrp_pose``. Every flip-flop with an enable costs a flip-flop and a
multiplexer in ASAP7, which has no enable flip-flop.

Fixes that followed: the cell-setup engine of ``wrp_coord`` was time-shared
over its six channels, and the wide enabled registers of ``wrp_fetch`` and
``wrp_pose`` moved behind clock gates, with their crossings narrowed to one
held slot. Unit synthesis then gave 6,340, 5,027 and 2,471 cells. TAG_ENTRIES
was tried at 32 (see bench_01) and returned to 64.

Not checked here: timing, which needs the placed design (place_01).

synth_02, the same step on the landing's RTL (64 entries, the area versions of
``wrp_coord``, ``wrp_fetch`` and ``wrp_pose``, the fetch records):

.. code-block:: text

   79105 2.06E+04 cells
   Chip area for module '\wrp': 20560.151660
