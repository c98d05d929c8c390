VERSION 5.8 ;
MACRO nr_port
END nr_port
END LIBRARY
