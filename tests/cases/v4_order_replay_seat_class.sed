s/return {3'(linear % 11'd5), 8'(linear \/ 11'd5)};/return {3'(linear % 11'd4), 8'(linear \/ 11'd5)};/
