s/guard_active, replaying, link_up}/guard_active, guard_active, link_up}/
