.. ===========================================================================
.. 03_protocol_models.rst : Murphi runs of residency and lookup
.. ===========================================================================

=================================
Run 03: Protocol models
=================================

``make model`` ran both Murphi models (rumur, two threads) in 2 min 53 s.
The results are listed in the following table.

========================  ====================  ==========
Configuration             Result                States
========================  ====================  ==========
residency_plan            pass, with liveness   422,893
residency_block_end       deadlock (expected)   305,969
residency_two_parts       pass                  337,759
residency_shared_queue    deadlock (expected)   19,508
lookup_plan               pass                  287,807
lookup_no_skip            assertion (expected)  281
lookup_no_stall           assertion (expected)  4,514
========================  ====================  ==========

The pipeline exactly as the plan first stated it failed: two misses in
consecutive cycles took one slot (S3), and a hit on a slot being
reallocated read an evicted tile (S4). Both interlocks were added to the
specification, compared on slot numbers. The first top RTL compared tile
keys only, which misses S4; that was sent back to the RTL.
