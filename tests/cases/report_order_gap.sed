# every report is followed by an idle cycle, with the order and sequences kept
s/^      owed           <= (owed & ~report_pick /      owed           <= (owed \& ~(report_pick \& {NUM_QUEUES{~wc_commit_valid}}) /
s/^      walk_owed      <= (walk_owed & ~report_pick /      walk_owed      <= (walk_owed \& ~(report_pick \& {NUM_QUEUES{~wc_commit_valid}}) /
s/^      if (!priority_valid && |class_request)$/      if (!priority_valid \&\& |class_request \&\& !wc_commit_valid)/
s/^      wc_commit_valid <= (priority_valid | |class_request) & /      wc_commit_valid <= (priority_valid | |class_request) \& ~wc_commit_valid \& /
