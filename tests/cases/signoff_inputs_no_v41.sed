# make signoff without release 4.1's layout and patched sources among its prerequisites
/^signoff: /s/ v41$//
