s/assign round_request = .*/assign round_request = class_request;/
