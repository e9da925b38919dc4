+test=error_status
