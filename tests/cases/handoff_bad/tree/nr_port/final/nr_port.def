VERSION 5.8 ;
DESIGN nr_port ;
END DESIGN
