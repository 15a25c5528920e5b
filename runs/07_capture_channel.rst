.. ===========================================================================
.. 07_capture_channel.rst : capture channel widened for global routing
.. ===========================================================================

====================================
Run 07: Capture channel height
====================================

After the partition RTL of 08:04 (shared read-ahead buffer, registered chain
inputs), global routing of the partition stopped (GRT-0116): 1,233 nets had
to cross the edge of the region holding three SRAMs, where the router
counted 326 tracks, 96 gcell edges were short of free tracks, and the
tightest area (162%) lay at the east end of the upper capture channel.
Metal1 to Metal4 are blocked over the SRAMs and a quarter of Metal5 is
reserved, so every wire of a channel leaves through its two ends, and the
channel's height sets the track count there.

The channel was raised from 50 to 64 um (``PART_CHANNEL``). The figures are
listed in the following table.

=============================  ==============  ==============
Figure                         50 um           64 um
=============================  ==============  ==============
Global route                   stops           completes
Gcell edges short of tracks    96              2
Tightest area                  162%            136%
Partition outline              2.522 mm2       2.575 mm2
=============================  ==============  ==============

The remaining overflow lies at the west end of the upper channel. The
detailed router's result on the whole rebuild is in the run table.
