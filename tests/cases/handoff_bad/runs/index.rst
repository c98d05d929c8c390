====
Runs
====

======  ==========  ================  ==========  ==========  ==========
Run     Level       Stage reached     WNS (ps)    Hold (ps)   Area um2
======  ==========  ================  ==========  ==========  ==========
B9      nr_port     final             +62.6       +20.1       3,209.1
======  ==========  ================  ==========  ==========  ==========
