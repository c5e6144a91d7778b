s/\.addr    (bank_write\[bank\] ? write_place\[7:0\] : read_place\[7:0\]),/.addr    (bank_write[bank] ? write_place[7:0] ^ 8'(bank \/ 8) : read_place[7:0]),/
