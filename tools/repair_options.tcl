# laypnr's own repair settings, before global placement

# Every port keeps its buffer through every repair. The setting is stored in the database, so
# the later stages keep it too. Without it the setup repair after placement took out the buffer
# of fab_rst_n along with the slew buffer that repair_design had put in front of it, because
# the reset path has slack to spare.
set_opt_config -keep_port_buffers 1
