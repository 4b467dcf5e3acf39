# Top placement: a buffer at every switching port

# Clock ports and the test controls under case analysis are left alone by buffer_ports
buffer_ports -inputs -outputs
