# Bad design for +test=hazards: the socket-equal flag of the request two slots ahead reads bit 0 of that request's
# socket as 0 (mutant 5 of the sign-off default draw)
s/s3_socket_eq2 <= (s2_socket == s4_socket);/s3_socket_eq2 <= (s2_socket == {s4_socket[3:1], 1'b0});/
