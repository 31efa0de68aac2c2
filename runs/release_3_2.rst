Release 3.2: function repairs
=============================

Release 3.2 mends four faults of release 3.1's top in cases that the interface specification allows, writes
the hand-off views from sign-off's extraction, and holds the placed lane to a utilization band in CI.

Placed utilization
------------------

The landing checks judged the lane's utilization only on the routed layout, which CI does not build, so a
change that moved the lane out of its band would first show in ``make signoff``. The placed band comes from
the growth between the placed and the routed lane of each release with the present outline. The placed figures
of releases 2.1 and 3.0 are from ``make lane-place`` in a checkout of each release's commit (one thread), read
by the present floorplan check, and the routed ones from each release's sign-off record.

=========  ===========  ========  ========  ===========================================
Release    Commit       Placed    Routed    Growth
=========  ===========  ========  ========  ===========================================
2.0        ``0a4acac``  49.94%    53.03%    3.09 points (run record "The upright lane")
2.1        ``8b04c82``  50.31%    53.29%    2.98 points
3.0        ``2defd8f``  50.37%    53.39%    3.02 points
3.1        ``8389a32``  49.94%    51.41%    1.47 points
=========  ===========  ========  ========  ===========================================

Release 3.1's lane grows least because its wider register clock gates halved the clock tree. The band is
51% less the least growth and 55% less the most, rounded inward: 49.6 to 51.9%. Release 3.1's placed lane
passes at 49.94%, and release 1.0's placed lane (``8b393ec``, 44.47% in its wide outline) fails the item with
exit 1.
