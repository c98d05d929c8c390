# rtl/top/nr_read_arbiter.sv
# The read address takes the entry after the winner's head.
s/winner_head = winner_head | ({7{grant\[port\]}} & queue_head\[port\]);/winner_head = winner_head | ({7{grant[port]}} \& 7'(queue_head[port] + 7'd1));/
