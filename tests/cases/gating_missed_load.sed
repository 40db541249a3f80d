# Drop the restart term from the enable of the NCO phase gate
s/assign phase_enable = restart || in_valid;/assign phase_enable = in_valid;/
