# Drive the write response port from the handshake alone
s/s_axi_bvalid <= write_response_next;/s_axi_bvalid <= write_now;/
