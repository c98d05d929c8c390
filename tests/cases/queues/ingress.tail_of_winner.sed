# rtl/top/nr_write_arbiter.sv
# The tail passed on is that of the winner's input port, not of its queue.
s/winner_tail = winner_tail | ({7{advance\[o\]}} & queue_tail\[o\]);/winner_tail = winner_tail | ({7{grant[o]}} \& queue_tail[o]);/
