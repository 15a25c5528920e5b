.. ===========================================================================
.. 46_protocol_models.rst : make model on the present models
.. ===========================================================================

================================
Run 46: Protocol models
================================

``make model`` ran in the main work tree at commit 7f8d2f1, beside run 43.
The Murphi models of the residency protocol and the lookup pipeline are
those of commit c3d3587, which added the intake lookup of window 4, and
nothing in them or in the lookup RTL has changed since. Every configuration
gave its expected result, in 4 min 5 s on two threads, as the following
table lists.

===========================  ==========================================  ========  =======
Configuration                Result                                      States    Seconds
===========================  ==========================================  ========  =======
residency_plan               pass                                        422,893   93
residency_block_end          deadlock, as expected                       206,575   14
residency_two_parts          pass                                        337,759   20
residency_shared_queue       deadlock, as expected                       86,268    5
lookup_plan                  pass                                        315,635   28
lookup_no_skip               allocation of a slot being written          157       0
lookup_no_stall              lookup completes on a slot without its key  51,454    3
lookup_intake_busy_tracker   use count equals holding requests           31,405    1
lookup_intake_busy_pipe      lookup completes on a slot without its key  4,881     0
===========================  ==========================================  ========  =======

The failing configurations are the variants that the plan rejects, each
with the counterexample that the model prints for it.
