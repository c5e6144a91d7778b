/^          if (!core_ready || (!request_open \&\& response_error)) begin$/s/!core_ready || //
/^          end else if (!request_open) begin$/s/!request_open/!request_open || !core_ready/
