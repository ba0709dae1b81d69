# PHOTON COUNTER STEPS BY TWO
# Only the extractor has this line.
s/cnt_photons <= cnt_photons + 32'd1;/cnt_photons <= cnt_photons + 32'd2;/
