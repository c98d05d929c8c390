# rtl/top/nr_age_compare.sv
# The or-same row ranks every equal stamp as older, whatever the waits
s/return {older_stamp | (same_stamp \& (longer | same_arrival)),/return {older_stamp | (same_stamp \& 1'b1),/
