s/beat_valid <= link_running & (frame_active | frame_start | flush_request);/beat_valid <= frame_active | (link_running \& (frame_start | flush_request));/
s/if (link_running && frame_active)/if (frame_active)/
