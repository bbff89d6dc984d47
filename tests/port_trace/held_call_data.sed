/^      if (output_free) begin$/s/output_free/output_free \&\& (call_new || !empty)/
