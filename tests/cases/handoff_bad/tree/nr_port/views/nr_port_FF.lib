library (nr_port_FF) {
}
