# make signoff without release 2.1's layout among its prerequisites
/^signoff: /s/ v21 / /
