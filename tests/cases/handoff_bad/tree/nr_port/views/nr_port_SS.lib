library (nr_port_SS) {
}
