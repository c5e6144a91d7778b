# the outline 100 um wide
s/^  SIZE [0-9.]* BY/  SIZE 100 BY/
